# The decision unit with a record default of all ones: bits 127:114, which no field assigns, leave as
# 1 in every record. The four-state check must fail on the reserved bits.
s/^    record = '0;$/    record = '1;/
