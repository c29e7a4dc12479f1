// testbench stand-in for hsb_sync with a random extra delay of its own, which
// drifts by at most one cycle a cycle so that the output never runs backwards
module hsb_sync #(
  parameter int W = 1,
  parameter int STAGES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [W-1:0] d,
  output logic [W-1:0] q
);

  localparam int MAX_EXTRA = 6;
  localparam int LENGTH = STAGES + MAX_EXTRA;

  logic [W-1:0] stage [LENGTH];
  int extra;
  int drift_percent;

  initial begin
    extra = $urandom_range(MAX_EXTRA);
    drift_percent = $urandom_range(30);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < LENGTH; i++) begin
        stage[i] <= '0;
      end
    end else begin
      stage[0] <= d;
      for (int i = 1; i < LENGTH; i++) begin
        stage[i] <= stage[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if ($urandom_range(99) < drift_percent) begin
      if ($urandom_range(1) == 1 && extra < MAX_EXTRA) begin
        extra <= extra + 1;
      end else if (extra > 0) begin
        extra <= extra - 1;
      end
    end
  end

  assign q = stage[STAGES - 1 + extra];

endmodule
