/wire                   counter_clear = read_clear ? reg_read : reg_write;/a\
  reg                    read_late;\
  reg  [5:0]             index_late;\
  always @(posedge clk) begin\
    read_late  <= read_clear \&\& reg_read;\
    index_late <= reg_index;\
  end
s/\.clear (counter_clear && (reg_index == 6'h20 + i)),/.clear (read_clear ? (read_late \&\& (index_late == 6'h20 + i)) : (reg_write \&\& (reg_index == 6'h20 + i))),/
