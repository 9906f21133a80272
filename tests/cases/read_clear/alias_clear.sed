s/\.clear (counter_clear && (reg_index == 6'h20 + i)),/.clear ((read_clear ? reg_read \&\& (reg_index[4:0] == 5'(i)) : reg_write \&\& (reg_index == 6'h20 + i))),/
