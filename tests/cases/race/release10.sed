s/value <= {15'd0, count};/value <= 16'd0;/
