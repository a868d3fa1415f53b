#!/usr/bin/env python3
# A timing model of mce_top with a fault on a data port beside a handshake output that has an item of its
# own: the late clock-to-output of dec_data[40] 10 ps longer, which the decision records' item must fail,
# and that of dec_valid 10 ps shorter, which goes to dec_valid's own item alone.

import sys

from bad_timing_model import edit_pin, late_output

if len(sys.argv) != 3:
    sys.exit("usage: bad_timing_data_port.py LIBERTY_IN LIBERTY_OUT")
with open(sys.argv[1]) as handle:
    text = handle.read()

# 10 ps is over the long ports' tolerance too, whatever capacitance the pin has.
text = edit_pin(text, "dec_data[40]", late_output, 10.0)
text = edit_pin(text, "dec_valid", late_output, -10.0)
with open(sys.argv[2], "w") as handle:
    handle.write(text)
