# The decision unit without the last flag: bit 99 of every record is 0, so the end of the CTU's
# records is never seen. The four-state check must fail on the missing last record.
s/^    record\[99\] = send_last;$/    record[99] = 1'b0;/
