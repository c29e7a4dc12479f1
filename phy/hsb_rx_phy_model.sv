module hsb_rx_phy (
  input  logic        hdmi_clk_p,
  input  logic        hdmi_clk_n,
  input  logic [2:0]  hdmi_d_p,
  input  logic [2:0]  hdmi_d_n,
  output logic        char_clk,
  input  logic        rx_clk,
  output logic [59:0] rx_char,
  output logic        rx_locked,
  input  logic        rx_enable
);

  timeunit 1ns;
  timeprecision 1ps;

  function automatic logic [9:0] control_code(int index);
    case (index)
      1: return 10'b0010101011;
      2: return 10'b0101010100;
      3: return 10'b1010101011;
      default: return 10'b1101010100;
    endcase
  endfunction

  bit was_locked = 1'b0;
  longint fill_pending [3] = '{0, 0, 0};

  // character clock
  // edges are placed on an ideal grid so that rounding to the precision never accumulates
  initial begin
    realtime edge_time;
    edge_time = 0.0;
    char_clk = 1'b0;
    forever begin
      edge_time += hsb_phy_feed_pkg::char_period_ns / 2.0;
      #(edge_time - $realtime);
      char_clk = ~char_clk;
    end
  end

  // lock
  assign rx_locked = hsb_phy_feed_pkg::locked && rx_enable === 1'b1;

  always_comb
    hsb_phy_feed_pkg::rx_enable_seen = rx_enable === 1'b1;

  function automatic logic [9:0] next_char(int lane);
    if (fill_pending[lane] == 0 && hsb_phy_feed_pkg::lane_queue[lane].size() > 0)
      return hsb_phy_feed_pkg::pop_char(lane);
    if (fill_pending[lane] > 0)
      fill_pending[lane]--;
    hsb_phy_feed_pkg::note_fill(lane);
    return lane == 0 ? control_code(hsb_phy_feed_pkg::idle_sync) : control_code(0);
  endfunction

  // character pairs
  always @(posedge rx_clk) begin
    logic [59:0] word;
    realtime edge_time;
    bit lock_now;
    edge_time = $realtime;
    lock_now = hsb_phy_feed_pkg::locked && rx_enable === 1'b1;
    if (lock_now) begin
      // fillers for skew and phase, once a lock is gained
      if (!was_locked)
        for (int lane = 0; lane < 3; lane++)
          fill_pending[lane] = longint'(hsb_phy_feed_pkg::lane_skew[lane]) + longint'(hsb_phy_feed_pkg::lock_phase);
      for (int lane = 0; lane < 3; lane++) begin
        word[20*lane +: 10] = next_char(lane);
        word[20*lane + 10 +: 10] = next_char(lane);
        hsb_phy_feed_pkg::push_pair_time(lane, edge_time);
      end
    end else begin
      word = {28'($urandom), $urandom};
    end
    was_locked = lock_now;

    // clock to output
    #1ns;
    rx_char = word;
  end

endmodule
