# Inputs of a gate that share one net are timed one by one, as sign-off's timer does. The router's
# default times them as switching together, which read hold at FF up to 8 ps below sign-off on the
# AO32 gates whose A2 and A3 share a net (layout of run p26).
set_joint_inputs 0
