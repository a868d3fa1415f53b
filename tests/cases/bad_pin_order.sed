# A pin order file of mce_top with three rows that differ from the layout: a pin on the wrong layer, a
# pin left out and a pin moved along its edge.
s/^ref0_rsp_data\[0\],input,reference_cache,north,M5,/ref0_rsp_data[0],input,reference_cache,north,M4,/
/^scan_in\[3\],/d
s/^hclk,input,clocks_resets_test,south,M5,\([0-9.]*\),/hclk,input,clocks_resets_test,south,M5,1\1,/
