// Fill landing buffer and fill credits
module msc_bank_fill_buffer
  import msc_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  test_enable,
  input  logic                  enable,

  // registered fill port
  input  logic                  in_valid,
  input  logic [2:0]            in_id,
  input  logic [LINE_BITS-1:0]  in_data,

  // oldest fill
  output logic                  head_valid,
  output logic [2:0]            head_id,
  output logic [LINE_BITS-1:0]  head_data,
  input  logic                  pop,

  output logic                  credit
);

  logic [2:0]                   id   [BANK_FILL_DEPTH];
  logic [LINE_BITS-1:0]         data [BANK_FILL_DEPTH];
  logic [BANK_FILL_DEPTH-1:0]   occupied;
  logic                         read_pointer;
  logic                         write_pointer;
  logic [1:0]                   initial_credits;

  assign head_valid = occupied[read_pointer];
  assign head_id = id[read_pointer];

  // select the head's data by a copy of the read pointer for each quarter of the line
  // One pointer selected all 512 bits in the routed bank: its select reached the response queue's registers at up to
  // 1.02 ns of transition (eleventh pass, setup -182.7 ps at 220 endpoints). Each copy toggles with read_pointer, so
  // the head is the same. Synthesis would merge the equal copies, so the flow keeps them
  // (flow/scripts/synth_keep_copies.tcl).
  localparam int QUARTER_BITS = LINE_BITS / 4;
  for (genvar k = 0; k < 4; k++) begin : g_head
    logic pointer_copy;

    always_ff @(posedge clk) begin
      if (reset) begin
        pointer_copy <= 1'b0;
      end else if (pop) begin
        pointer_copy <= ~pointer_copy;
      end
    end

    assign head_data[k*QUARTER_BITS +: QUARTER_BITS] = data[pointer_copy][k*QUARTER_BITS +: QUARTER_BITS];
  end

  // advance the pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      occupied <= '0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      if (in_valid) begin
        occupied[write_pointer] <= 1'b1;
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        occupied[read_pointer] <= 1'b0;
        read_pointer <= ~read_pointer;
      end
    end
  end

  // capture each fill behind its own clock gate
  for (genvar i = 0; i < BANK_FILL_DEPTH; i++) begin : g_entry
    logic                 write_entry;
    logic                 gated_clk;
    logic [2:0]           entry_id;
    logic [LINE_BITS-1:0] entry_data;

    assign write_entry = in_valid && (write_pointer == 1'(i));

    msc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_entry),
      .test_enable (test_enable),
      .gclk        (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry_id <= in_id;
      entry_data <= in_data;
    end

    assign id[i] = entry_id;
    assign data[i] = entry_data;
  end

  // grant the initial credits, then one per installed fill
  always_ff @(posedge clk) begin
    if (reset) begin
      initial_credits <= 2'(BANK_FILL_DEPTH);
      credit <= 1'b0;
    end else begin
      credit <= 1'b0;
      if (pop) begin
        credit <= 1'b1;
      end else if (enable && initial_credits != 2'd0) begin
        credit <= 1'b1;
        initial_credits <= initial_credits - 2'd1;
      end
    end
  end

endmodule
