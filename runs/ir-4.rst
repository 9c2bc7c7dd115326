ir-4: where the VSS drop of signoff-3 is lost
=============================================

Signoff-3 measured a VSS drop of 3.17% (22.2 mV at ``clock_node_72``,
x 164.1, y 216.5 um) against 3%, and 2.53% on VDD, with the 36 um bump
lattice. This study looked for the part of the grid that carries the
worst drops. It ran outside the flow, with its own OpenROAD scripts, which
are not in the repository, on the release's ``final.odb``. Each net was
fed at its 30 bumps of ``signoff/rdm.toml`` and solved with
``analyze_power_grid``, with the cell powers of OpenROAD's timer at TT
(194.1 mW) and the sheet and cut resistances that sign-off's report
states.

Calibration
-----------

Scaled to sign-off's 112.2 mW, the model's worst drops come close to
signoff-3's (VSS 22.5 against 22.2 mV at ``clock_node_72``, VDD 2.64%
against 2.53%), and the pin drops correlate at 0.78 (VDD) and 0.73 (VSS).
Given sign-off's own instance powers, however, the model drops 2.4 to 2.9
times more than sign-off, for a reason not found. The study therefore uses
only the change that a revision makes within the one model, not its
absolute figure.

Cause
-----

The drop to the worst VSS pin splits as follows (mV at 194.1 mW, release
grid, by a walk along the solved currents from the pin to a bump):

=============================  ======================
Part of the grid               ``clock_node_72``
=============================  ======================
M7 and M6 straps, V6           20.1
M5 straps, V5                  0.6
M2 to M5 stacks                2.1
M1 and M2 rails, V1            16.1
Drop at the pin                38.9
=============================  ======================

The rails take 16 mV because the cell's rail has no stack for 21.6 um.
``clock_node_72`` sits on the first VSS rail above the SRAM bank
``arbiter.g_bank[10]``, at y 216.54 um. The bank ends at y 215.52 um, and
the SRAM grid's halo of 1.0 um ends at 216.52 um, so the core M5 straps,
which stop at that halo, serve the channel only from the next rail up. The
nearest stacks on the rail stand at x 156.36 and 177.96 um. Many of
signoff-3's worst VSS pins share that row.

Fix
---

A halo of 0.5 um in the SRAM grid of ``flow/pdn.tcl`` lets the core M5
straps reach the rail beside each bank. It adds 28 stacks to each net and
takes no M5, M6 or M7 track (M5 20.31%, M6 23.78%, M7 23.90% either way).

=====================================  ==============  ==============  ====================
Grid (model at 194.1 mW)               Worst VDD       Worst VSS       VSS at
                                                                       ``clock_node_72``
=====================================  ==============  ==============  ====================
Release                                31.96 mV        38.90 mV        38.90 mV
SRAM halo 0.5 um                       31.95 mV        29.50 mV        24.14 mV
Lattice with VDD and VSS swapped       30.22 mV        36.99 mV        36.99 mV
=====================================  ==============  ==============  ====================

With sign-off's instance powers the halo takes ``clock_node_72`` from 58.0
to 32.3 mV in the model, 44% less, and the worst VSS pin moves to
descriptor table 1, which the halo leaves as it is. If sign-off moves in
the same proportion, VSS would peak near 2.67% and VDD stay at 2.53%.
pdngen then leaves out 28 VSS M5 to M6 via arrays at y 311.16 um, above the
top row of banks, with PDN-0195 warnings, and ``check_power_grid`` still
passes.

Not checked
-----------

The halo is not yet in ``flow/pdn.tcl``, since signoff-4 was already past
the grid when the study ended. Its effect on pin access, detailed route
and DRC at the bank edges, M5 straps of other pitch or width, wider M2
rails and other lattice origins were not run. The model's disagreement
with sign-off at sign-off's own powers is unexplained.
