Runs
====

Each run that decided something has a record in its own folder, with the
layout picture and short excerpts of the reports. Figures are at the SS
corner in the functional mode unless a column says otherwise. Hold, routing
overflow and DRC come with the clock tree and routing stages.

===== ========== ================== ======== ======= ========= ========== ===== ============= ==========
Run   Commit     Stage reached      WNS (ps) TNS (ps) Hold (ps) Overflow   DRC   Area (um2)    Record
===== ========== ================== ======== ======= ========= ========== ===== ============= ==========
r01   b97fb10    detailed placement +87.2    0       not run   not run    not   49,220 die    r01_trial_placement/record.rst
                                                                           run
r02   80e884e    detailed placement +67.3    0       not run   not run    not   48,294 die    r02_trimmed_outline/record.rst
                                                                           run
===== ========== ================== ======== ======= ========= ========== ===== ============= ==========
