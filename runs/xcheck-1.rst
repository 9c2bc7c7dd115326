xcheck-1: four-state reset check of the synthesized netlist
===========================================================

``scripts/xcheck.sh`` runs the synthesized netlist in Icarus with the kit's
cell models, holds every input at a known value, applies both resets at
their minimum lengths, and samples the control outputs for 400 cycles after
the core reset ends.

The first run, on the netlist of synth-1, failed::

    xcheck: unknown core control output at cycle 26: 00x0x00xx0
    xcheck: 551 unknown control samples in 400 cycles
    XCHECK FAIL

``ldpc_last``, ``turbo_last``, ``harq_sv_first`` and ``harq_sv_last`` came
from registers without a reset, and the save stream's owner bit in
``rdm_harq`` had none either. These registers now reset. On the netlist of
synth-2 the check reports no unknown sample and prints ``XCHECK PASS``.

The first version tested the outputs with ``$isunknown``, which Icarus 13
reported as unknown on known values. The check now uses a reduction XOR
compared with ``1'bx``.

Not checked: data outputs (``ldpc_llr``, ``harq_sv_data`` and the like, which
carry no meaning without their valid), and the scan-inserted netlist.
