# Flow settings of rdm

# Design
export DESIGN            = rdm
export FLOW_DIR          = build/flow
export KIT_DIR           = $(FLOW_DIR)/kit
export THREADS           = 8

# Synthesis
export SYNTH_CORNER      = SS
export SYNTH_VT          = L R SL
export SYNTH_PERIOD_PS   = 943
export SYNTH_DONT_USE    = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx*
export SLVT_LIMIT_PCT    = 35

# Scan
export SCAN_SWAP         = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3 DFFLQNx1:SDFLx1 DFFLQNx2:SDFLx2 DFFLQNx3:SDFLx3
export SCAN_CHAIN_LIMIT  = 700

# Floorplan
export CORE_UTILIZATION  = 50
export CORE_ASPECT       = 1.6
export CORE_MARGIN_UM    = 2.16
export MACRO_HALO_UM     = 1.0
export TAP_DISTANCE_UM   = 25
export PIN_DIR           = flow/pins

# Power grid
export STRAP_SHARE_MAX   = 25
export SUPPLY_VOLTS      = 0.7

# Placement
export PLACE_DENSITY     = 0.62
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SDC_FILE          = flow/rdm.sdc
export FLOW_SDC_MODE     = flow

# IR drop
export SOFT_BANK_MW      = 3.0
export DESCRIPTOR_MW     = 1.0
export IR_LIMIT_PCT      = 3
