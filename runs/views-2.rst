views-2: hand-off views of release 1.0, read back
=================================================

``make signoff`` built the views of the signoff-3 design at commit
``3c10aac`` (views 64 s, the three Liberty sessions 248 s, the six SDC
sessions 333 s), and ``make check-views`` then read each of them back on
the same build in 384 s. Every view read, agreed with ``final.odb`` and
gave back sign-off's slacks::

    check_views_compare: func at SS: setup slack -23.0 ps, hold slack 8.9 ps
    check_views_compare: func at TT: setup slack 98.8 ps, hold slack 2.5 ps
    check_views_compare: func at FF: setup slack 144.8 ps, hold slack -13.8 ps
    check_views_compare: shift at SS: setup slack -23.0 ps, hold slack 8.9 ps
    check_views_compare: shift at TT: setup slack 232.2 ps, hold slack 2.5 ps
    check_views_compare: shift at FF: setup slack 367.8 ps, hold slack -13.8 ps

Read-back
---------

====================  ========  =========================================================
View                  Read by   Result
====================  ========  =========================================================
``final.gds``         KLayout   no shape on M8, M9, V7 or V8, M1 to M7 drawn
``rdm.lef``           OpenROAD  217.296 x 345.6 um, 9 of 9 facts agree with the database,
                                VDD on 41 and VSS on 42 M7 straps, obstructions on M1
                                to M7
``rdm_SS.lib`` to FF  OpenROAD  linked under a one-instance top, 1,311 of 1,311 pin facts
                                agree with the database in each corner
``rdm_pg.v``          OpenROAD  313,897 instances, each with VDD and VSS
``rdm.v`` with SPEF   OpenSTA   313,897 instances, 22 fill, decap and tap masters without
                                Liberty, 128 drivers without parasitics and none of them
                                with a load, no warning
six SDC files         OpenSTA   no warning, ``check_setup`` clean
====================  ========  =========================================================

Port timing of the model
------------------------

The ``func`` models were compared with the netlist and SPEF at 36 port
figures a corner. The difference is the model's figure less the
netlist's, in ps:

======  ==================  ==================  ==================
Corner  Setup and hold      Latest output       Earliest output
======  ==================  ==================  ==================
SS      -34.2 to -12.6      -36.0 to -7.1       +27.3 to +319.5
TT      -26.7 to -7.8       -27.6 to -4.4       +19.8 to +237.2
FF      -23.7 to -5.5       -22.9 to -3.3       +15.3 to +188.9
======  ==================  ==================  ==================

As in views-1, the model is optimistic in every figure, since
``write_timing_model`` leaves out the constraints' derates and gives each
output one clock-to-output table for its latest and earliest arrival. The
largest difference is the earliest arrival of ``dmp_ready`` at SS, 818.9 ps
in the model against 499.4 ps in the netlist.

Not checked
-----------

The check compares facts and slacks, not every timing arc of the models.
A chip-level timing run with the model in place of the netlist has not been
made.
