// Read-ahead of a register-file delay line into a two-word buffer.
module lmf_front_prefetch #(
  parameter int ADDR_W = 5,
  parameter int WIDTH = 64
) (
  input  logic clk,
  input  logic rst_n,
  input  logic beat_done,
  output logic write_enable,
  output logic [ADDR_W-1:0] write_addr,
  output logic read_enable,
  output logic [ADDR_W-1:0] read_addr,
  input  logic [WIDTH-1:0] read_data,
  output logic [WIDTH-1:0] head
);

  // POINTERS
  // Both pointers start at word 0, so the word read for beat k is the one
  // written by beat k minus the depth. Reads run at most two words ahead of
  // the write pointer, so a read never meets the word being written.
  logic [1:0] count;                     // words held in the buffer
  logic in_flight;
  logic [1:0] kept;
  logic [WIDTH-1:0] second;

  assign write_enable = beat_done;
  assign kept = count - 2'(beat_done);
  assign read_enable = (3'(kept) + 3'(in_flight)) < 3'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_addr <= '0;
      read_addr <= '0;
      count <= '0;
      in_flight <= 1'b0;
    end
    else begin
      if (beat_done)
        write_addr <= write_addr + 1'b1;
      if (read_enable)
        read_addr <= read_addr + 1'b1;
      in_flight <= read_enable;
      count <= kept + 2'(in_flight);
    end
  end

  // BUFFER
  // Register-file data goes through one select level into the head.
  always_ff @(posedge clk) begin
    if (in_flight && kept == 2'd0)
      head <= read_data;
    else if (beat_done)
      head <= second;
    if (in_flight && kept == 2'd1)
      second <= read_data;
  end

endmodule
