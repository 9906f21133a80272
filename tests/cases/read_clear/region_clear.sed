s/wire                   counter_clear = read_clear ? reg_read : reg_write;/wire                   counter_clear = read_clear ? (command_valid \&\& !command_write) : reg_write;/
