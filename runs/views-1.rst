views-1: hand-off views of the signoff-2 design, built and read back
====================================================================

``make views`` ran on the routed database of run signoff-2 (the route-3
build: synth-7 netlist, cts-6 tree, five router passes, no ECO), so every
figure below belongs to that design. ``make check-views`` then read each
view back. Both ran on two threads. The views took 20.5 minutes with a peak
of 2.4 GB, most of it in the three Liberty and six SDC sessions, and the
check took 9.3 minutes with a peak of 1.9 GB.

What was built
--------------

Before this run the views were a LEF, one netlist, one SPEF, Liberty models
at SS and FF and a copy of ``flow/rdm.sdc``. The models were written in the
flow's own mode, with ``scan_en`` free, and read the SPEF after the
constraints, so the port budgets took their reference pin from unannotated
timing. The copied SDC cannot be read outside sign-off, since it sources
sign-off's ``sdc.tcl`` and names no mode. The views now add a TT model, write
every model in ``func``, give each corner a SPEF, add a netlist with supply
pins, and give ``func`` and ``shift`` a resolved SDC at each corner.

The SPEF is the extraction that sign-off runs: OpenRCX with the platform's
``rcx_patterns.rules`` at model index 0. Sign-off also sets the via
resistances (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6), which are
the values that ``final.odb`` already holds. Sign-off's SS, TT and FF
parasitics (``signoff run --only parasitics``) are three equal files, and
``rdm.spef`` equals them in every line but the date. The three corner files of
the views are therefore hard links to one extraction.

The port budgets count from the register nearest the mean clock arrival,
and that register moves with the corner:

======  =====================================================================  ==========================
Corner  Reference of ``clk``                                                   Reference of ``hclk``
======  =====================================================================  ==========================
SS      ``input_stage.transpose_half[1].transpose_pair[1].transpose_cell[5]``  ``ahb.ahb_hrdata[17]_reg``
        ``.even_llr[4]_reg``
TT      ``turbo_out.band_half[1].band_stream[2].inner[1126]_reg``              ``ahb.ahb_hrdata[12]_reg``
FF      ``turbo_out.band_half[1].band_stream[2].inner[1126]_reg``              ``ahb.ahb_hrdata[17]_reg``
======  =====================================================================  ==========================

In the first build the three ``func`` files equalled sign-off's constraints,
but the ``shift`` files named ``tables.desc_stage[10]_reg`` for ``clk``. The
kit's ICG cells condition their falling clock arc on ``(ENA) + (!ENA * SE)``,
and with ``scan_en`` held at 1 OpenSTA passed no rising edge through the
gates, so only the free registers entered the mean. The view sessions now
read copies of the SEQ Liberty without that condition, and all six files
equal the constraints that sign-off reports (3,960 commands each, in ps and
fF where sign-off writes ns and pF).

Read-back
---------

====================  ========  =========================================================
View                  Read by   Result
====================  ========  =========================================================
``final.gds``         KLayout   no shape on M8, M9, V7 or V8, M1 to M7 drawn
``rdm.lef``           OpenROAD  217.296 x 345.6 um, 1,311 signal pins on the database's
                                edges and layers, VDD on 41 and VSS on 42 M7 straps over
                                the full height, obstructions on M1 to M7
``rdm_SS.lib`` to FF  OpenROAD  linked under a one-instance top, 1,311 signal pins with
                                the database's directions, VDD and VSS as supply pins
``rdm_pg.v``          OpenROAD  306,786 instances, each with VDD and VSS on its own net
``rdm.v`` with SPEF   OpenSTA   306,786 instances, 22 fill, decap and tap masters without
                                Liberty, 129 drivers without parasitics and none of them
                                with a load, no warning
six SDC files         OpenSTA   no warning, ``check_setup`` clean
====================  ========  =========================================================

The 129 unannotated drivers are eight unread AHB inputs and 121 buffers
whose outputs drive no load. The netlist, SPEF and SDC give back
the worst slacks that signoff-2 recorded::

    check_views_compare: func at SS: setup slack -260.4 ps, hold slack -34.4 ps
    check_views_compare: func at TT: setup slack -89.9 ps, hold slack -46.0 ps
    check_views_compare: func at FF: setup slack -10.9 ps, hold slack -62.0 ps
    check_views_compare: shift at SS: setup slack -28.6 ps, hold slack -34.4 ps

Port timing of the model
------------------------

The model, linked under ``rdm_top`` with the clocks, uncertainty, drivers
and loads of the constraints, was compared with the netlist and SPEF under
the ``func`` SDC. Figures are in ps from the clock edge at the clock port,
and the difference is the model's figure less the netlist's:

=========================  ==========  =========  =========  ==========
Port                       Figure      Model      Netlist    Difference
=========================  ==========  =========  =========  ==========
``dmp_valid``              setup       159.8      193.7      -33.9
``dmp_valid``              hold        246.8      275.6      -28.8
``fh_in_data[0]``          setup       -189.1     -168.8     -20.3
``turbo_ready``            setup       144.9      179.6      -34.7
``turbo_ready``            hold        189.3      219.6      -30.3
``ahb_hwdata[0]``          hold        16.6       30.7       -14.1
``dmp_ready``              latest      749.6      782.7      -33.1
``dmp_ready``              earliest    743.5      567.3      176.2
``harq_ld_ready``          latest      893.2      940.6      -47.4
``harq_ld_ready``          earliest    880.0      574.7      305.3
``ahb_hrdata[0]``          latest      254.5      261.2      -6.7
``ahb_hrdata[0]``          earliest    247.8      221.3      26.5
=========================  ==========  =========  =========  ==========

Over the 36 figures of each corner the differences range as follows:

======  ==================  ==================  ==================
Corner  Setup and hold      Latest output       Earliest output
======  ==================  ==================  ==================
SS      -34.7 to -14.1      -47.4 to -6.7       +26.5 to +305.3
TT      -28.0 to -7.9       -36.6 to -3.2       +20.6 to +239.9
FF      -24.5 to -5.0       -30.8 to -1.8       +17.1 to +207.4
======  ==================  ==================  ==================

The model is optimistic in every figure. With the derates taken out of the
netlist's session (``unset_timing_derate``), its SS figures come within
-2.4 to +1.0 ps of the model for setup, -3.6 to -2.6 ps for hold and -2.6 to
+6.3 ps for the latest output, so ``write_timing_model`` leaves the 5% and
10% derates of the constraints out. The model also gives each output a
single clock-to-output table, which serves the earliest arrival too, and
that is where the 305 ps come from. The model therefore hides hold misses
at the top. No change to the views cures either, so ``doc/flow.rst`` states
both limits, and the top must be timed flat on ``rdm.v`` and the SPEF for
sign-off.

Failure on a bad view
---------------------

A copy of the views with ``rdm_TT.spef`` cut to its first 135,000,000 bytes
(``make check-views VIEW_FOLDER=...``) failed as it should::

    Error: 1670 .../bad_views/rdm_TT.spef line 4600328, syntax error
    check_views: FAIL, netlist_func_TT.log ended with status 1
    check_views: FAIL, netlist_shift_TT.log ended with status 1
    check_views: 3 failed
    make: *** [Makefile:211: check-views] Error 1

Not checked
-----------

``rdm_pg.v`` was read and its supplies counted, but no LVS ran against the
GDS. The LEF's pins were compared with the database, not with the GDS. The
Liberty models carry no power, and their pins' capacitance and the
clock-tree latency arcs were not compared. The models exist for ``func``
only, and the ``shift`` files were read and timed but not compared port by
port. Port timing was compared on 18 ports, one or two of each interface.
``make signoff`` builds the views but does not run ``make check-views``. The
database is signoff-2's, which fails sign-off, so these are not signed-off
views.
