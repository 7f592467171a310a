// Configuration registers and counters
module msc_reg_file
  import msc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // register requests from the AHB-Lite slave
  input  logic        request_toggle,
  input  logic [4:0]  request_index,
  input  logic        request_write,
  /* verilator lint_off UNUSEDSIGNAL */
  // reserved bits of the register map
  input  logic [31:0] request_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        ack_toggle,
  output logic [31:0] read_data,
  output logic        requests_open,
  output logic        flag_clear_open,

  // status
  input  logic        core_ready,

  // bank events
  input  logic [3:0]  read_hit,
  input  logic [3:0]  read_miss,
  input  logic [3:0]  write_hit,
  input  logic [3:0]  write_miss,
  input  logic [3:0]  writeback,
  input  logic [3:0]  prefetch_fill,
  input  logic [3:0]  prefetch_useful,
  input  logic [3:0]  parity_error,

  // scheduler events
  input  logic        row_hit,
  input  logic        wbuf_forward,
  input  logic        age_promotion,
  input  logic [6:0]  wbuf_waiting,

  // configuration
  output logic        prefetch_enable,
  output logic [3:0]  parity_flip,
  output logic [3:0]  age_limit,
  output logic [5:0]  t_row_miss,
  output logic [3:0]  t_row_hit,
  output logic [5:0]  t_write_recovery
);

  localparam int COUNTERS = 11;

  logic                     request_sync;
  logic                     perform;
  logic [3:0]               events [COUNTERS];
  logic [31:0]              count [COUNTERS];
  logic [2:0]               increment [COUNTERS];
  logic [16:0]              low_sum [COUNTERS];
  logic [COUNTERS-1:0]      carry;
  logic [6:0]               waiting;
  logic [31:0]              selected;

  // synchronize the request toggle
  msc_sync u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (request_toggle),
    .sync_out (request_sync)
  );

  // The slave sees this side through two-flop synchronizers in hclk, so it can still raise a request, or clear the
  // request flag in a reset of both sides, some hclk cycles after this side's reset has begun. The acknowledge
  // follows the request flag while in reset and for SETTLE_CYCLES clk cycles after it, so that such a change
  // arrives while it is followed and is dropped, whatever the reset's length. requests_open shows the slave that
  // requests are taken again only once the following has ended. flag_clear_open, during which the slave may clear
  // the flag, closes CLEAR_CLOSE cycles before the following ends, more than the slave's synchronizer and this
  // side's take together (three hclk and four clk cycles).
  localparam int SETTLE_CYCLES = 24;
  localparam int CLEAR_CLOSE = 16;

  logic [4:0] settle_count;
  logic       follow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= 5'(SETTLE_CYCLES);
    end else if (settle_count != 5'd0) begin
      settle_count <= settle_count - 5'd1;
    end
  end

  assign follow = !rst_n || (settle_count != 5'd0);

  always_ff @(posedge clk) begin
    requests_open <= !follow;
    flag_clear_open <= !rst_n || (settle_count > 5'(CLEAR_CLOSE));
  end

  // A read waits while a carry is on its way to an upper counter half.
  assign perform = !follow && (request_sync != ack_toggle) && !(|carry);

  // Follow the request toggle while following, so that a request raised before, during or just after the reset is
  // dropped instead of being performed on the fresh registers.
  always_ff @(posedge clk) begin
    if (follow || perform) begin
      ack_toggle <= request_sync;
    end
  end

  // write the configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_enable <= CTRL_RESET[0];
      parity_flip <= CTRL_RESET[7:4];
      age_limit <= SCHED_RESET[3:0];
      t_row_miss <= DRAM_TIMING_RESET[5:0];
      t_row_hit <= DRAM_TIMING_RESET[11:8];
      t_write_recovery <= DRAM_TIMING_RESET[21:16];
    end else if (perform && request_write) begin
      case ({1'b0, request_index, 2'b00})
        REG_CTRL: begin
          prefetch_enable <= request_wdata[0];
          parity_flip <= request_wdata[7:4];
        end
        REG_SCHED: begin
          age_limit <= request_wdata[3:0];
        end
        REG_DRAM_TIMING: begin
          t_row_miss <= request_wdata[5:0];
          t_row_hit <= request_wdata[11:8];
          t_write_recovery <= request_wdata[21:16];
        end
        default: begin
        end
      endcase
    end
  end

  // register the events, in counter order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < COUNTERS; c++) begin
        events[c] <= '0;
      end
      waiting <= '0;
    end else begin
      events[0] <= read_hit;
      events[1] <= read_miss;
      events[2] <= write_hit;
      events[3] <= write_miss;
      events[4] <= writeback;
      events[5] <= prefetch_fill;
      events[6] <= prefetch_useful;
      events[7] <= parity_error;
      events[8] <= {3'b000, row_hit};
      events[9] <= {3'b000, wbuf_forward};
      events[10] <= {3'b000, age_promotion};
      waiting <= wbuf_waiting;
    end
  end

  // add up the events of one cycle
  always_ff @(posedge clk) begin
    for (int c = 0; c < COUNTERS; c++) begin
      if (!rst_n) begin
        increment[c] <= '0;
      end else begin
        increment[c] <= {2'b00, events[c][0]} + {2'b00, events[c][1]}
                      + {2'b00, events[c][2]} + {2'b00, events[c][3]};
      end
    end
  end

  // Count in two 16-bit halves. The carry out of the lower half reaches the upper
  // half one cycle later, to keep a full 32-bit carry chain out of the cycle.
  always_comb begin
    for (int c = 0; c < COUNTERS; c++) begin
      low_sum[c] = {1'b0, count[c][15:0]} + {14'd0, increment[c]};
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COUNTERS; c++) begin
      if (!rst_n) begin
        count[c] <= '0;
        carry[c] <= 1'b0;
      end else begin
        count[c][15:0] <= low_sum[c][15:0];
        count[c][31:16] <= count[c][31:16] + {15'd0, carry[c]};
        carry[c] <= low_sum[c][16];
      end
    end
  end

  // read the addressed register
  always_comb begin
    case ({1'b0, request_index, 2'b00})
      REG_ID: selected = ID_VALUE;
      REG_CTRL: selected = {24'd0, parity_flip, 3'd0, prefetch_enable};
      REG_STATUS: selected = {31'd0, core_ready};
      REG_SCHED: selected = {28'd0, age_limit};
      REG_DRAM_TIMING: selected = {10'd0, t_write_recovery, 4'd0, t_row_hit, 2'd0, t_row_miss};
      REG_READ_HITS: selected = count[0];
      REG_READ_MISSES: selected = count[1];
      REG_WRITE_HITS: selected = count[2];
      REG_WRITE_MISSES: selected = count[3];
      REG_WRITEBACKS: selected = count[4];
      REG_PREFETCHES: selected = count[5];
      REG_PREFETCH_USEFUL: selected = count[6];
      REG_PARITY_ERRORS: selected = count[7];
      REG_ROW_HITS: selected = count[8];
      REG_WBUF_FORWARDS: selected = count[9];
      REG_AGE_PROMOTIONS: selected = count[10];
      REG_WBUF_WAITING: selected = {25'd0, waiting};
      default: selected = '0;
    endcase
  end

  // hold the read data for the fabric side
  always_ff @(posedge clk) begin
    if (perform) begin
      read_data <= selected;
    end
  end

endmodule
