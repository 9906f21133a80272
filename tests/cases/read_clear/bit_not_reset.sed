s/      read_clear      <= 1'b0;/      read_clear      <= 1'b1;/
