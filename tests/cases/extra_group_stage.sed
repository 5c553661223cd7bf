# One more register on the bus of u_group_5 only, applied to a copy of froghopper_tsr.sv
/^  service_group u_group_5 (/i\
  logic [171:0] group_5_beat_late;\
\
  always_ff @(posedge clk) begin\
    group_5_beat_late <= group_beat[5];\
  end\

/^  service_group u_group_5 (/,/^  );/s/group_beat\[5\]/group_5_beat_late/
