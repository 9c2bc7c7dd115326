grt-14: stronger routability inflation, judged at global route
==============================================================

Trial D of place-9 thinned the partition read logic's window in global
placement by raising ``-routability_inflation_ratio_coef`` to 5 and
``-routability_max_inflation_ratio`` to 4. This run carried that
placement through placement repair, the clock tree and the global route
stage, with every other setting as in route-8, to judge it before any
detailed route. It ran with eight threads.

Results
-------

Placement repair ended at +10.52 ps of setup, and the tree stage at
-104.97 ps of setup and +2.93 ps of hold with 2,647 hold buffers, both
close to route-8. Global route then took twice as long to reach no
overflow, and the repair on its parasitics found twice as many misses::

    [INFO GRT-0303] Global routing runtime = 00:22:00
    [INFO RSZ-0094] Found 2069 endpoints with setup violations.
    [INFO RSZ-0046] Found 2296 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3457 hold buffers.
    worst slack max -432.29
    worst slack min -3.59
    tns max -51057.89

==================================  ==============  ==============
Global route stage                  route-8         grt-14
==================================  ==============  ==============
First route, runtime                10 min 35 s     22 min 0 s
First route, wire length            1,970,037 um    2,002,197 um
Setup misses before repair          1,153           2,069
Hold misses before repair           900             2,296
Hold buffers                        996             3,457
Second route, runtime               8 min 38 s      20 min 7 s
Second route, wire length           1,968,282 um    2,016,630 um
Setup at the end, SS                -153.00 ps      -432.29 ps
Setup TNS at the end                -20,268 ps      -51,058 ps
Hold at the end, SS                 -2.59 ps        -3.59 ps
Overflow                            0               0
==================================  ==============  ==============

The worst paths are the register-read crossing from
``cdc.held_address[4]`` into ``tables.core_rdata`` and the setup of
``arbiter.setup_first``. In both, one repeater of the read select
(``place15743``, ``BUFx6f``) drives a net on which the next gate takes
555 ps. Inflation spreads the read trees, so the select nets that fan
out to them probably grew longer, but their lengths were not measured.

Outcome
-------

The stronger inflation does not go into the flow. It thins the window
by a tenth, but at global route it costs 279 ps of setup and three and a
half times the hold buffers. It was not routed in detail.

Not checked
-----------

The router's passes over the window were not run, so its effect on the
detailed route's violations is not known.
