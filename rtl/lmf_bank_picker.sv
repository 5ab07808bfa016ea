// Bank picker of the bucket reads, with queue occupancy, batches and AR credits.
module lmf_bank_picker
  import lmf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [3:0] config_batch,
  input  logic write_valid,
  input  logic [BANK_W-1:0] write_bank,
  input  logic credit_return,
  output logic [BANKS-1:0] bankq_full,
  output logic grant_valid,
  output logic [BANK_W-1:0] grant_bank
);

  localparam int OCCUPANCY_W = 6;
  localparam int CREDIT_W = 3;

  logic [OCCUPANCY_W-1:0] occupancy [BANKS];
  logic [BANK_W-1:0] bank_current;            // bank of the latest grant
  logic [2:0] batch_left;                     // grants left in the current batch
  logic [CREDIT_W-1:0] credits;

  logic [BANKS-1:0] write_onehot;
  logic [BANKS-1:0] nonempty;
  logic [BANKS-1:0] after_current;
  logic [BANKS-1:0] current_onehot;
  logic [BANKS-1:0] upper_request;
  logic [BANKS-1:0] upper_first;
  logic [BANKS-1:0] any_first;
  logic [BANKS-1:0] next_onehot;
  logic [BANK_W-1:0] next_bank;
  logic [BANKS-1:0] picked_onehot;
  logic [BANKS-1:0] grant_onehot;
  logic [BANK_W-1:0] picked_bank;
  logic batch_continue;
  logic credit_held;
  logic grant;

  // Lowest set bit, by a log-depth prefix OR
  function automatic logic [BANKS-1:0] lowest_one(input logic [BANKS-1:0] bits);
    logic [BANKS-1:0] below;
    below = bits << 1;
    for (int step = 1; step < BANKS; step = step * 2)
      below = below | (below << step);
    return bits & ~below;
  endfunction

  // REQUESTS
  always_comb begin
    for (int i = 0; i < BANKS; i++) begin
      write_onehot[i] = write_valid && write_bank == BANK_W'(i);
      nonempty[i] = occupancy[i] != '0;
      after_current[i] = BANK_W'(i) > bank_current;
      current_onehot[i] = BANK_W'(i) == bank_current;
    end
  end

  // ROTATING PRIORITY
  // Search starts at the bank after the latest grant, so that bank itself
  // comes last.
  assign upper_request = nonempty & after_current;
  assign upper_first = lowest_one(upper_request);
  assign any_first = lowest_one(nonempty);
  assign next_onehot = (upper_request != '0) ? upper_first : any_first;

  always_comb begin
    next_bank = '0;
    for (int i = 0; i < BANKS; i++) begin
      if (next_onehot[i])
        next_bank = next_bank | BANK_W'(i);
    end
  end

  // GRANT
  assign batch_continue = batch_left != '0 && nonempty[bank_current];
  assign credit_held = credits != '0;
  assign picked_onehot = batch_continue ? current_onehot : next_onehot;
  assign picked_bank = batch_continue ? bank_current : next_bank;
  assign grant = credit_held && (batch_continue || nonempty != '0);
  assign grant_onehot = credit_held ? picked_onehot : '0;

  // Bank zero has first priority after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      bank_current <= BANK_W'(BANKS - 1);
      batch_left <= '0;
    end else begin
      grant_valid <= grant;
      if (grant) begin
        bank_current <= picked_bank;
        if (batch_continue)
          batch_left <= batch_left - 3'd1;
        else
          batch_left <= 3'(config_batch - 4'd1);
      end
    end
  end

  assign grant_bank = bank_current;

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n)
      credits <= CREDIT_W'(AR_CREDITS);
    else if (grant && !credit_return)
      credits <= credits - 1'b1;
    else if (!grant && credit_return)
      credits <= credits + 1'b1;
  end

  // OCCUPANCY
  // The full flag counts the write of this edge but not the grant, so a
  // slot stays counted until the register file has read it on the edge
  // after the grant. A write therefore never meets the read of its slot.
  always_ff @(posedge clk) begin
    for (int i = 0; i < BANKS; i++) begin
      if (!rst_n)
        occupancy[i] <= '0;
      else if (write_onehot[i] && !grant_onehot[i])
        occupancy[i] <= occupancy[i] + 1'b1;
      else if (!write_onehot[i] && grant_onehot[i])
        occupancy[i] <= occupancy[i] - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < BANKS; i++) begin
      if (!rst_n)
        bankq_full[i] <= 1'b0;
      else
        bankq_full[i] <= occupancy[i] == OCCUPANCY_W'(BANKQ_DEPTH) || (occupancy[i] == OCCUPANCY_W'(BANKQ_DEPTH - 1) && write_onehot[i]);
    end
  end

  // CHECKS
  a_credits : assert property (@(posedge clk) disable iff (!rst_n) credits <= CREDIT_W'(AR_CREDITS));
  a_write_room : assert property (@(posedge clk) disable iff (!rst_n) write_valid |-> !bankq_full[write_bank]);

endmodule
