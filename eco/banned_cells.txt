# Cells banned by the kit update

# Each line names a family, then a colon and the patterns of its cell names. A family whose patterns all
# end in one threshold's suffix is banned in that threshold alone, every other family in every threshold.
inverters below x2: INVx1_* INVxp33_* INVxp67_*
NAND2 below x2: NAND2x1_* NAND2x1p*_* NAND2xp*_*
NOR2 below x2: NOR2x1_* NOR2x1p*_* NOR2xp*_*
x2 buffers: BUFx2_*
SLVT XOR, XNOR and full adders: XOR*_ASAP7_75t_SL XNOR*_ASAP7_75t_SL FA*_ASAP7_75t_SL
