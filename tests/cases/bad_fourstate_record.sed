# The decision unit without the default of its record: bits 127:114, which no field assigns, are
# never driven, so every record leaves with X in its reserved bits in four states (0 in two states).
# The four-state check must fail on dec_data.
/^    record = '0;$/d
