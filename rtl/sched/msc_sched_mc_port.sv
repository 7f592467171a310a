// Controller request port
module msc_sched_mc_port
  import msc_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         early_reset_n,
  input  logic         scan_en,

  // registered controller inputs
  input  logic         ctrl_ready,
  input  logic         req_credit,
  output logic         slice_ready,

  // selected reorder-queue entry
  input  logic         select_valid,
  input  logic         select_write,
  input  logic [29:0]  select_addr,
  input  logic [2:0]   select_id,
  output logic         issue,

  // write data from the write buffer, one cycle after the issue
  input  logic [511:0] wbuf_read_data,

  output logic         req_valid,
  output logic         req_write,
  output logic [29:0]  req_addr,
  output logic [5:0]   req_id,
  output logic [511:0] req_wdata
);

  localparam int CREDIT_BITS = $clog2(MC_REQ_CREDITS_MAX + 1);

  logic [CREDIT_BITS-1:0] credits;
  logic        stage_valid;
  logic        stage_write;
  logic [29:0] stage_addr;
  logic [5:0]  stage_id;
  logic        wdata_held;
  logic        wdata_load;
  logic        wdata_gclk;

  assign issue = select_valid && ctrl_ready && credits != '0;

  // Drop every credit while the controller reports itself not ready,
  // because it keeps none across its own reset.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits <= '0;
      slice_ready <= 1'b0;
    end else begin
      slice_ready <= 1'b1;
      if (!ctrl_ready) begin
        credits <= '0;
      end else begin
        credits <= credits + CREDIT_BITS'(req_credit) - CREDIT_BITS'(issue);
      end
    end
    if (!early_reset_n) begin
      slice_ready <= 1'b0;
    end
  end

  // wait one cycle for the write buffer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
      req_valid <= 1'b0;
    end else begin
      stage_valid <= issue;
      req_valid <= stage_valid;
    end
    if (!early_reset_n) begin
      req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      stage_write <= select_write;
      stage_addr <= select_addr;
      stage_id <= select_write ? 6'd0 : {1'b0, select_addr[1:0], select_id};
    end
    if (stage_valid) begin
      req_write <= stage_write;
      req_addr <= stage_addr;
      req_id <= stage_id;
    end
  end

  // Load write data for a write, and zeros for the first read after a
  // write, so that a read carries zero write data.
  assign wdata_load = stage_valid && (stage_write || wdata_held);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wdata_held <= 1'b1;
    end else if (stage_valid) begin
      wdata_held <= stage_write;
    end
  end

  msc_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (wdata_load),
    .test_enable (scan_en),
    .gclk        (wdata_gclk)
  );

  always_ff @(posedge wdata_gclk) begin
    req_wdata <= stage_write ? wbuf_read_data : '0;
  end

endmodule
