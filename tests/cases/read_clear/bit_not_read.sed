s/port_en, read_clear, sched_en/port_en, 1'b0, sched_en/
