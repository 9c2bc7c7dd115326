ir-3: sign-off IR drop with the bump lattice
============================================

The routed rdm block of signoff-2 is fed by the chip through flip-chip
power bumps on its M7 straps, since nothing lies above M7. Sign-off's IR
check had no feed points, so it fed each net over all of its 123 M7 pin
shapes, which run the whole length of the straps. That measured 0.77% on
VDD in signoff-2, a feed no chip gives. The own estimate fed only at the
strap ends gave 9.61% and 9.26% at placement (ir-2).

Fix
---

``scripts/bump_lattice.py`` lays a checkerboard of VDD and VSS bumps at a
given pitch over the die, centred, snaps each site onto the nearest M7
strap of its net in ``build/flow/final.odb``, and writes the points as
``power.sources`` between marker comments in ``signoff/rdm.toml``. The
specification derives the pitch (Power, Bump feed). Each pitch was then
measured on the signoff-2 database with::

    signoff run signoff/rdm.toml --only power,ir --out build/signoff/ir-3a

and ``ir-3b`` and ``ir-3c`` for the next two. Each run took 16 to 17
minutes on two cores, with at most 4.2 GB. The power check passed each time with
110.9 mW on the workload at TT, from the activity of 100% of 450,358 pins.

At 43.2 um (``ir-3a``) both rails failed at descriptor table 1::

    FAIL  ir           0 of 2 items passed, 977 s
            fail drop/VDD: 3.4617 % (at most 3), 24.2 mV at tables.g_table[1].descriptors.macro (99.512, 79.92)
            fail drop/VSS: 3.5491 % (at most 3), 24.8 mV at tables.g_table[1].descriptors.macro (99.512, 79.536)

At 38.4 um (``ir-3b``) VSS passed with 19.2 mV (2.74%) and VDD failed with
21.6 mV (3.08%) at the same table. At 36 um (``ir-3c``) both passed::

    PASS  ir           2 of 2 items passed, 987 s
            note: static, with ideal supplies: VDD at the 30 points of power.sources; VSS at the 30 points of power.sources
    SIGNOFF PARTIAL rdm (not signed off): 2 passed; not run: lock, design, ...

In ``report.json`` the items read 2.5266% (17.7 mV at ``clock_node_49``,
45.0 and 240.6 um) on VDD and 2.714% (19.0 mV at descriptor table 1) on
VSS. At 36 um a VDD bump lands on the table's west edge. The table draws
about 4 mW through its own M5 straps and dropped 3 to 7 mV more than the
cells around it in every run, so it sets the margin. The 36 um lattice is now in
``signoff/rdm.toml`` and the ``ir_drop`` row has left the pending list.

Before and after
----------------

==========================================  ==============  ==============
Feed                                        VDD             VSS
==========================================  ==============  ==============
strap ends only, own estimate (ir-2)        67.25 mV 9.61%  64.80 mV 9.26%
every M7 pin along the straps (signoff-2)   5.40 mV 0.77%   not recorded,
                                                            at most 0.77%
bumps at 43.2 um, 20 a net (ir-3a)          24.2 mV 3.46%   24.8 mV 3.55%
bumps at 38.4 um, 27 a net (ir-3b)          21.6 mV 3.08%   19.2 mV 2.74%
bumps at 36 um, 30 a net (ir-3c)            17.7 mV 2.53%   19.0 mV 2.71%
==========================================  ==============  ==============

The generator stops on a bad input and leaves the configuration alone, for
example on a pitch under the bump rule and on a reach shorter than the
distance to the nearest strap::

    bump_lattice: failed, a pitch of 30 um puts bumps of one net 42.4 um apart, under the least 50 um
    bump_lattice: failed, the nearest M7 wire of VDD lies 1.188 um from the site at (12.648, 19.200) um, beyond the reach of 1 um

Not checked
-----------

- Pitches between 36 and 38.4 um, and any lattice that is not centred on
  the die. The drop at the descriptor tables depends on where the nearest
  bumps fall.
- The bump pad itself. Each bump is one source point, a 0.544 um square on
  one strap, as sign-off draws it. A pad over several straps would spread
  the current.
- Current density and electromigration of the straps and vias next to a
  bump, which sign-off does not judge.
- The flow's own ``make ir`` still feeds only the strap ends at placement
  and stops above 3%, so ``make flow`` fails there as before.
- The signoff-2 database still has 52 LVS shorts, among them VDD to signal
  nets, and 824 router markers. The SRAM power is Liberty's figure plus
  the assumed 3 mW and 1 mW, so every drop here is an estimate.
