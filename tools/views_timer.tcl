# The router's timer for the views' timing models
#
# Inputs of a gate that carry one signal are timed one by one, as sign-off's timer times them. Timed as
# switching together, the flat block's input paths read up to 15 ps apart from sign-off's timer on the
# same extraction (hold of ref0_rsp_data[183] at SS), and the model took those figures; one by one, all
# input ports agreed within 0.42 ps.
set_joint_inputs 0
