eco-2: second route of the release's repaired design, stopped
=============================================================

The timing ECO writes ``eco.odb`` with the wires of every signal net
removed, and ``flow/eco_route.tcl`` routes it again (eco-1). This run
started that second route on the ``eco.odb`` that eco-1 made from the
release's routed design (signoff-3, commit ``3c10aac``), outside ``make``,
on 8 threads, with the settings of commit ``a64c9b6``.

What ran
--------

Pin access, global route and the first pass of the detailed router ran
as they do in the route stage::

    eco_route: pin access at 08:30:34
    eco_route: global route at 08:35:13
    eco_route: detailed route at 08:39:04
    [INFO DRT-0199]   Number of violations = 65671.
    [INFO DRT-0267] cpu time = 02:35:28, elapsed time = 00:20:47, memory = 42108.03 (MB), peak = 43736.93 (MB)

No pin lost its access point this time (no DRT-1231), since the router
starts from an empty design as the route stage does. The first pass left
65,671 violations, against 67,098 in the release's own route (route-4).

Why it stopped
--------------

The kernel ended the run in the router's second pass at 44.8 GB of
resident memory, while the global route stage of run signoff-5 was
running beside it. The router needs about 44 GB at
8 threads, no less than at 14 threads, so the memory does not scale with
the thread count and the route cannot share the machine with another
stage.

Result and next step
--------------------

=============================  ==================  ==================
Item                           route-4 (release)   eco-2
=============================  ==================  ==================
Threads                        14                  8
Violations after pass 1        67,098              65,671
Peak memory in pass 1          about 44 GB         43.7 GB
Passes completed               5                   1, then stopped
=============================  ==================  ==================

The flow now runs the ECO (``ECO_ROUNDS`` 1) in run signoff-5, alone on
the machine. The repairs of eco-1 and the first pass here are the only
figures of the second route from this run. Its later passes, its final
violations and its timing were not measured.
