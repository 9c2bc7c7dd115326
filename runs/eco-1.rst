eco-1: the timing ECO on the release's routed design
====================================================

The ECO stage repairs what the extracted routed design still misses. This
run took the routed database of the release build (signoff-3, commit
``3c10aac``) and its extraction by ``flow/extract.tcl`` through three
trials of ``flow/eco.tcl`` outside ``make``, on 12 and 6 threads.

Repairs
-------

With the routed SPEF read at both corners, the ECO's timer gave the same
figures as sign-off::

    worst slack max -22.97
    worst slack min -13.84
    tns max -212.88

The stage now repairs slew and capacitance first, then hold, then setup.
The repairs themselves converge quickly:

=============================  ====================  ====================
Repair                         Margins 0 and 2 ps    Margins 5 and 5 ps
=============================  ====================  ====================
Slew and capacitance           26 buffers, 25 nets   26 buffers, 25 nets
Hold at FF                     179 buffers, +2.0 ps  394 buffers, +5.0 ps
Setup at SS                    35 cells resized,     53 cells resized,
                               +0.5 ps               +1.8 ps, 2 endpoints
                                                     under the margin
Nets with changed pins         509                   970
=============================  ====================  ====================

The figures after the repair use no parasitics for the nets that the
repair creates. The 46 slew misses of the tied scan-out net are not among
the 25 nets, since the repair leaves constant nets alone. Scan stitching
now removes those buffers instead.

Route of the changed nets
-------------------------

The committed stage took the wires off the changed nets and ran the
detailed router on the database, which still held every other route. The
router assigned tracks to all 668,734 vertical wire pieces, as it does on a
fresh design, reached 44.3 GB, and stopped in its first pass::

    [ERROR DRT-1231] Pin input_stage.carry_store\[6\].carry_entry\[31\]_reg/SE does not have access point
    [ERROR DRT-1231] Pin turbo_out.queue_entry\[2\].entry_word\[122\]_reg/SE does not have access point

A second trial ran ``pin_access`` on the repaired design before the
router. It computed 4,123 pins in 580 patterns, as the route stage does,
and the router stopped at the same two pins. A reading of the repaired
database shows that neither flop was touched. Its scan enable net
(``net21080``, 51 pins from ``place21081``) kept its wires, and its row
neighbours are the cells of the routed design. The error therefore comes
from routing over existing wires rather than from the repair, as route-3
had found for a scan input.

The third trial found a fault of the stage itself. Legalization after the
repair failed its check (DPL-0033), because six cells that the setup repair
had sized up were still locked and overlapped a neighbour, for example::

    _139801_ (OR4x2_ASAP7_75t_SL) overlaps _139266_ (XOR2x2_ASAP7_75t_R)

Fix
---

``flow/eco.tcl`` now frees every cell whose master the repair changed
before it legalizes (48 in the third trial, with no overlap left), takes
the wires off all signal nets (114,795) and writes ``eco.odb``. A new
``flow/eco_route.tcl`` routes that database again with the route stage's
layer adjustments, passes and threads, fills the rows and writes the final
database. The second route costs about as much as the route stage, which
in this build means an hour of detailed route at 45 GB. ``ECO_ROUNDS``
stays at 0 until a full run has taken the ECO through sign-off.

Not checked
-----------

``flow/eco_route.tcl`` has not run yet. Whether a full second route keeps
the hold and setup that the repair reached on the first route's
parasitics is open, since the clock nets are routed again as well.
