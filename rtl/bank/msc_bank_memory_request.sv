// Writeback buffer and memory request port register
module msc_bank_memory_request
  import msc_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  test_enable,

  // writeback buffer
  input  logic                  wb_lookup,
  input  logic                  wb_alloc,
  input  logic [29:2]           wb_addr,
  input  logic                  wb_capture,
  input  logic [LINE_BITS-1:0]  sram_data,
  output logic                  wb_busy,
  output logic                  wb_release,

  // miss table request not yet sent
  input  logic                  unsent_valid,
  input  logic [2:0]            unsent_index,
  input  logic [29:2]           unsent_addr,
  input  logic                  unsent_prefetch,
  output logic                  sent,

  // port
  input  logic                  credit_in,
  output logic                  mreq_valid,
  output logic [1:0]            mreq_kind,
  output logic [29:2]           mreq_addr,
  output logic [2:0]            mreq_id,
  output logic [LINE_BITS-1:0]  mreq_data,
  output logic                  event_writeback
);

  typedef enum logic [1:0] {
    WB_FREE,
    WB_ALLOC,
    WB_READY
  } wb_state_t;

  wb_state_t                    wb_state;
  logic [29:2]                  wb_line;
  logic [1:0]                   credits;
  logic                         have_credit;
  logic                         unsent_ready;
  logic                         fill_turn;
  logic                         capture_clk;

  assign have_credit = (credits != 2'd0);
  assign wb_busy = (wb_state != WB_FREE);

  // A fill or prefetch request of the line in the writeback buffer waits for
  // that writeback, so that it never reaches memory ahead of it. Requests of
  // other lines take turns with the writebacks, so that neither side can hold
  // the other back without bound.
  assign unsent_ready = unsent_valid && (wb_state == WB_FREE || unsent_addr != wb_line);
  assign wb_release = have_credit && wb_state == WB_READY && !(unsent_ready && fill_turn);
  assign sent = have_credit && unsent_ready && !wb_release;

  // track the writeback buffer
  always_ff @(posedge clk) begin
    if (reset) begin
      wb_state <= WB_FREE;
    end else if (wb_release) begin
      wb_state <= WB_FREE;
    end else if (wb_alloc) begin
      wb_state <= WB_ALLOC;
    end else if (wb_capture) begin
      wb_state <= WB_READY;
    end
  end

  // give the next contested credit to the side that did not take the last one
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_turn <= 1'b0;
    end else if (wb_release) begin
      fill_turn <= 1'b1;
    end else if (sent) begin
      fill_turn <= 1'b0;
    end
  end

  // take the address of every lookup while free, so the compare stays off the enable
  always_ff @(posedge clk) begin
    if (wb_lookup && wb_state == WB_FREE) begin
      wb_line <= wb_addr;
    end
  end

  // count credits granted by the top
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= '0;
    end else begin
      credits <= credits + 2'(credit_in) - 2'(wb_release || sent);
    end
  end

  // port registers
  always_ff @(posedge clk) begin
    if (reset) begin
      mreq_valid <= 1'b0;
      event_writeback <= 1'b0;
    end else begin
      mreq_valid <= wb_release || sent;
      event_writeback <= wb_release;
    end
  end

  always_ff @(posedge clk) begin
    if (wb_release) begin
      mreq_kind <= MREQ_WRITEBACK;
      mreq_addr <= wb_line;
      mreq_id <= 3'd0;
    end else if (sent) begin
      mreq_kind <= unsent_prefetch ? MREQ_PREFETCH : MREQ_FILL;
      mreq_addr <= unsent_addr;
      mreq_id <= unsent_index;
    end
  end

  // The writeback data register is the port data register. It is loaded two
  // cycles after the victim read and holds until the writeback has been sent.
  msc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (wb_capture),
    .test_enable (test_enable),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    mreq_data <= sram_data;
  end

endmodule
