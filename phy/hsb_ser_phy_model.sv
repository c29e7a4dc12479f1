module hsb_ser_phy (
  input  logic        tx_clk,
  input  logic [63:0] tx_data,
  input  logic        tx_valid,
  output logic        tx_ready,
  output logic        link_up,
  input  logic        tx_enable,
  output logic        link_p,
  output logic        link_n
);

  timeunit 1ns;
  timeprecision 1ps;

  int unsigned random_state = 0;
  bit holding = 1'b0;
  logic [63:0] held_data;

  assign link_p = 1'b0;
  assign link_n = 1'b1;

  assign link_up = hsb_phy_feed_pkg::link_up;

  always_comb
    hsb_phy_feed_pkg::tx_enable_seen = tx_enable === 1'b1;

  initial tx_ready = hsb_phy_feed_pkg::tx_ready_mode == 0;

  // xorshift seeded once from tx_ready_seed, so a seed gives the same
  // ready pattern in every simulator
  function automatic bit random_ready();
    if (random_state == 0)
      random_state = hsb_phy_feed_pkg::tx_ready_seed * 32'd2654435761 + 32'd7;
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[31:30] != 2'b00;
  endfunction

  always @(posedge tx_clk) begin
    bit ready;
    bit valid;
    realtime edge_time;
    valid = tx_valid === 1'b1;
    edge_time = $realtime;

    if (valid && tx_ready === 1'b1) begin
      hsb_phy_feed_pkg::link_word.push_back(tx_data);
      hsb_phy_feed_pkg::link_time.push_back(edge_time);
    end

    // a raised valid holds its word until the transfer
    if (holding && hsb_phy_feed_pkg::tx_rule_check && !(valid && tx_data === held_data)) begin
      hsb_phy_feed_pkg::tx_rule_errors++;
      $error("hsb_ser_phy: word %h withdrawn or changed before transfer (valid %b, data %h)",
             held_data, tx_valid, tx_data);
    end
    holding = valid && tx_ready !== 1'b1;
    held_data = tx_data;

    case (hsb_phy_feed_pkg::tx_ready_mode)
      0: ready = 1'b1;
      1: ready = 1'b0;
      default: ready = random_ready();
    endcase

    // clock to output
    #1ns;
    tx_ready = ready;
  end

endmodule
