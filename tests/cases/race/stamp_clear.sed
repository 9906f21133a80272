s/\.clear (counter_clear \&\& (reg_index == 6'h20 + i)),/.clear (counter_clear \&\& (reg_index == 6'h20 + i || (i == 0 \&\& reg_index == 6'h1F) || (i == 1 \&\& reg_index == 6'h34))),/
