# The AHB unit sending a configuration transfer without waiting for the acknowledge of the last one,
# so that the holding register can change while the core takes it. The crossing test must fail on its
# configuration check.
s/^  assign ready_to_send = ahb_reset_n_q & ~in_flight & ~core_in_reset;/  assign ready_to_send = ahb_reset_n_q \& ~core_in_reset;/
