s/wire                   counter_clear = read_clear ? reg_read : reg_write;/wire                   counter_clear = read_clear ? 1'b0 : reg_write;/
