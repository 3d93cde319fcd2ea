// Reload input register of the link against its mutant with reload_station[4] cleared on hold.
module reload_input #(parameter MUTANT = 0) (
  input         clk,
  input         rst_n,
  input         rl_valid,
  input  [9:0]  rl_station,
  input  [3:0]  lane_room,
  input  [3:0]  lane_room_two,
  input  [3:0]  lane_reload_queued,
  output        rl_ready,
  output [3:0]  push,
  output [31:0] push_addr,
  output        queued
);

  // Restates the reload input register of rtl/cae_link.v
  reg          reload_valid;
  reg  [9:0]   reload_station;
  wire [1:0]   reload_lane = rl_station[9:8];
  wire         reload_ahead = reload_valid & (reload_station[9:8] == reload_lane);

  assign rl_ready = reload_ahead ? lane_room_two[reload_lane] : lane_room[reload_lane];

  always @(posedge clk) begin
    if (!rst_n)
      reload_valid <= 1'b0;
    else
      reload_valid <= rl_valid & rl_ready;
  end

  always @(posedge clk) begin
    if (rl_valid)
      reload_station <= rl_station;
    else if (MUTANT)
      reload_station[4] <= 1'b0;
  end

  // LANE READERS
  // A lane stores reload_addr only under reload_push, so the address is compared only there.
  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      assign push[lane] = reload_valid & (reload_station[9:8] == lane);
      assign push_addr[8*lane +: 8] = push[lane] ? reload_station[7:0] : 8'd0;
    end
  endgenerate

  assign queued = reload_valid | |lane_reload_queued;

endmodule

module reload_miter (
  input       clk,
  input       rl_valid,
  input [9:0] rl_station,
  input [3:0] lane_room,
  input [3:0] lane_room_two,
  input [3:0] lane_reload_queued
);

  reg started = 1'b0;
  always @(posedge clk) started <= 1'b1;

  wire [37:0] original_out, mutant_out;

  reload_input #(0) original (clk, started, rl_valid, rl_station, lane_room, lane_room_two, lane_reload_queued,
                              original_out[0], original_out[4:1], original_out[36:5], original_out[37]);
  reload_input #(1) mutant (clk, started, rl_valid, rl_station, lane_room, lane_room_two, lane_reload_queued,
                            mutant_out[0], mutant_out[4:1], mutant_out[36:5], mutant_out[37]);

  always @(*) if (started) assert (original_out == mutant_out);

endmodule
