module cme_token_queue
  import cme_pkg::*;
#(
  parameter int DEPTH = LEAF_CREDITS
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [TOKEN_BITS-1:0] in_token,
  input  logic pop,
  output logic head_valid,
  output logic [TOKEN_BITS-1:0] head_token,
  output logic credit
);

  localparam int SLOTS = DEPTH - 1;
  localparam int POINTER_BITS = (SLOTS > 1) ? $clog2(SLOTS) : 1;

  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS:0] ring_count;
  logic [SLOTS-1:0][TOKEN_BITS-1:0] ring;
  logic ring_empty;
  logic [TOKEN_BITS-1:0] next_token;
  logic next_valid;
  logic to_head;
  logic ring_push;
  logic ring_pop;

  assign ring_empty = (ring_count == '0);
  assign next_token = ring_empty ? in_token : ring[read_pointer];
  assign next_valid = !ring_empty || in_valid;

  assign to_head = !head_valid || (pop && ring_empty);
  assign ring_push = in_valid && !to_head;
  assign ring_pop = pop && !ring_empty;

  // ring slots
  // An arriving token is written to the slot under the write pointer even
  // when it goes to the head, which keeps the late pop out of the slot
  // enables. The credits keep that slot free whenever a token arrives.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic slot_load;
    logic slot_clk;
    logic [TOKEN_BITS-1:0] slot_token;

    assign slot_load = in_valid && (write_pointer == POINTER_BITS'(slot));

    cme_clock_gate u_gate (
      .clk(clk),
      .enable(slot_load || rst),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (slot_load) begin
        slot_token <= in_token;
      end
    end

    assign ring[slot] = slot_token;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      write_pointer <= '0;
      ring_count <= '0;
    end else begin
      if (ring_push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(SLOTS - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (ring_pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(SLOTS - 1)) ? '0 : read_pointer + 1'b1;
      end
      ring_count <= ring_count + ring_push - ring_pop;
    end
  end

  // head
  // The head has its own register, so the merge node compares straight from
  // flip-flops. Its gate opens on register state alone and the head reloads
  // itself when no pop comes, to keep the gate enable off the compare path.
  logic head_clk;

  cme_clock_gate u_head_gate (
    .clk(clk),
    .enable(in_valid || !ring_empty || rst),
    .scan_en(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (pop) begin
      head_token <= next_token;
    end else if (!head_valid) begin
      head_token <= in_token;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      credit <= 1'b0;
    end else begin
      if (pop) begin
        head_valid <= next_valid;
      end else if (!head_valid) begin
        head_valid <= in_valid;
      end
      credit <= pop;
    end
  end

endmodule
