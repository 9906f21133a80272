s/\.count (count_event\[i\]),/.count (count_event[i] \&\& !(read_clear \&\& reg_read \&\& (reg_index == 6'h20 + i))),/
