s/value <= {15'd0, count};/value <= count ? value : 16'd0;/
