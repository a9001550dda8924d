// Two-flop reset synchronizer
module tae_reset_sync (
  input  logic clk,
  input  logic clear_n,
  output logic q
);

  logic stage1;
  logic stage2;

  // Clear at once while clear_n is low, and release two clk edges after it rises
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end
    else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
