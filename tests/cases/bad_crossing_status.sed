# The AHB unit without the status crossing's reset: the acknowledge follows the request through an AHB
# reset and the hclk side takes buffers while it is low, so a toggle cleared by the reset can come back
# after it. The crossing test must fail on its status check.
s/^  assign status_arrived = ahb_reset_n_q & (status_request_hclk != status_ack_q);/  assign status_arrived = status_request_hclk != status_ack_q;/
s/^      status_ack_q <= 1'b0;/      status_ack_q <= status_request_hclk;/
