murphi-1: model checks of the combine pipeline and the parity protocol
======================================================================

``make model`` runs two Murphi models with rumur (``scripts/run_models.sh``).

==========================  ========  ===========  ======
Model                       Result    States       Time
==========================  ========  ===========  ======
``combine_pipeline.m``      no error  2,013,637    67 s
``parity_protocol.m``       no error  15,681,846   36 s
==========================  ========  ===========  ======

The protocol model found one fault in the plan's wording. If the input stage
read the descriptor when a first beat arrives and only then waited for its
parity to open, a first beat of slot n+2 would keep slot n's entry after
software re-arms the parity. The specification now says that the descriptor
is read only once the parity is open, and ``rdm_input`` does so.
``test=arming`` covers the case. A second, low-severity finding (a write
that crosses while a parity's last block leaves is taken) is stated in the
specification as software's rule.

Each model was also run with five seeded faults, and every fault was
caught. The combine model covers one bank of two words; two banks did not
finish in ten minutes. Neither model checks liveness beyond rumur's deadlock
check, and neither models resets.
