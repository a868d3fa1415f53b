# A LEF abstract of mce_top with four faults that the pin check must name: a die 0.09 um short, an
# output turned into an input, a pin renamed, and a pin moved off its edge onto another layer.
s/^  SIZE 262.224 BY 163.89 ;$/  SIZE 262.224 BY 163.8 ;/
/^  PIN dec_valid$/,/^  END dec_valid$/s/DIRECTION OUTPUT ;/DIRECTION INPUT ;/
s/^  PIN src_ready$/  PIN src_ready_n/
s/^  END src_ready$/  END src_ready_n/
/^  PIN mot_valid$/,/^  END mot_valid$/{
  s/LAYER M5 ;/LAYER M4 ;/
  s/RECT  228.288 0 228.312 0.084 ;/RECT  228.288 0.5 228.312 0.584 ;/
}
