# Every port keeps a buffer of its own through all steps. The setting is stored in the design, so from
# the floorplan on it holds for placement's port buffering and for every repair after it. Without it the
# repairs rebuilt the logic at some ports: src_valid (run p25) and ref0_rsp_valid (run p26) reached
# logic with no buffer between, which sign-off's electrical check fails, and in run p28 41 ports had
# lost their lone buffer by the end of placement.
set_opt_config -keep_port_buffers 1
