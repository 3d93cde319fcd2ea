// Multi-stage synchronizer of one bit.
module cae_sync #(
  parameter STAGES = 2
) (
  input  clk,
  input  rst_n,
  input  d,
  output q
);

  reg [STAGES-1:0] stage;

  // Only the next stage may load the first one, which can go metastable.
  always @(posedge clk) begin
    if (!rst_n) begin
      stage <= {STAGES{1'b0}};
    end else begin
      stage <= {stage[STAGES-2:0], d};
    end
  end

  assign q = stage[STAGES-1];

endmodule
