// AHB-Lite register slave
module msc_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite
  input  logic        ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  // the fabric decodes the upper address bits, and SEQ is served as NONSEQ
  input  logic [31:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // core side
  input  logic        requests_open,
  input  logic        flag_clear_open,
  output logic        request_toggle,
  output logic [4:0]  request_index,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] read_data
);

  typedef enum logic [2:0] {
    IDLE,
    CAPTURE,
    LAUNCH,
    WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t state;
  state_t current;
  logic   fabric_up;
  logic   core_up;
  logic   clear_open;
  logic   ack_sync;
  logic   selected;
  logic   accepting;
  logic   mapped;
  logic   refused;
  logic   settled;
  logic   load;
  logic   launch;
  logic [4:0] address_index;
  logic   address_write;

  // Take one sample of hresetn per cycle and let every flop below follow it. An assertion can fall inside the
  // capture window of any edge, and flops that each sampled it would split between reset and run.
  msc_sync_falling u_fabric_sync (
    .clk      (hclk),
    .async_in (hresetn),
    .sync_out (fabric_up)
  );

  // Synchronize the core side's state and the acknowledge. The core side opens to requests only after its reset
  // and a settling time, and allows the flag to be cleared only in a window that closes before that settling ends.
  msc_sync u_core_up_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (requests_open),
    .sync_out (core_up)
  );

  msc_sync u_clear_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (flag_clear_open),
    .sync_out (clear_open)
  );

  msc_sync u_ack_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (ack_toggle),
    .sync_out (ack_sync)
  );

  // While the sample shows the reset, the slave steps as it does in IDLE. The master drives IDLE transfers during
  // the reset, so the slave stays idle, and a release seen one sample late still takes the first access.
  always_comb begin
    current = IDLE;
    if (fabric_up) begin
      current = state;
    end
  end

  // decode the address phase
  assign selected = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign accepting = (current == IDLE) || (current == ERROR_SECOND);

  always_comb begin
    mapped = (ahb_haddr[11:7] == 5'd0) && (ahb_haddr[1:0] == 2'd0);
    if ((ahb_haddr[6:2] > 5'd4) && (ahb_haddr[6:2] < 5'd8)) begin
      mapped = 1'b0;
    end
    if (ahb_haddr[6:2] > 5'd19) begin
      mapped = 1'b0;
    end
  end

  assign refused = !core_up || (ahb_hsize != 3'b010) || !mapped;

  // no earlier request is still open at the core
  assign settled = (ack_sync == request_toggle);

  // step the transfer
  always_ff @(posedge hclk) begin
    case (current)
      IDLE, ERROR_SECOND: begin
        if (selected && refused) begin
          state <= ERROR_FIRST;
          ahb_hreadyout <= 1'b0;
          ahb_hresp <= 1'b1;
          ahb_hrdata <= '0;
        end else if (selected) begin
          state <= CAPTURE;
          ahb_hreadyout <= 1'b0;
          ahb_hresp <= 1'b0;
          ahb_hrdata <= '0;
        end else begin
          state <= IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
          if (!fabric_up) begin
            ahb_hrdata <= '0;
          end
        end
      end
      CAPTURE: begin
        if (!core_up) begin
          state <= ERROR_FIRST;
          ahb_hresp <= 1'b1;
        end else if (settled) begin
          state <= LAUNCH;
        end
      end
      LAUNCH: begin
        if (!core_up) begin
          state <= ERROR_FIRST;
          ahb_hresp <= 1'b1;
        end else begin
          state <= WAIT;
        end
      end
      WAIT: begin
        if (!core_up) begin
          state <= ERROR_FIRST;
          ahb_hresp <= 1'b1;
        end else if (settled) begin
          state <= IDLE;
          ahb_hreadyout <= 1'b1;
          if (!request_write) begin
            ahb_hrdata <= read_data;
          end
        end
      end
      ERROR_FIRST: begin
        state <= ERROR_SECOND;
        ahb_hreadyout <= 1'b1;
      end
      default: begin
        state <= IDLE;
        ahb_hreadyout <= 1'b1;
        ahb_hresp <= 1'b0;
      end
    endcase
  end

  // hold the address of an accepted transfer until its request is raised
  always_ff @(posedge hclk) begin
    if (accepting && selected && !refused) begin
      address_index <= ahb_haddr[6:2];
      address_write <= ahb_hwrite;
    end
  end

  // Load the write data one edge before the request flag flips, and flip it only if the fabric sample taken
  // between the two edges still shows the fabric up and the core side still shows itself open. Data that the bus
  // carried once the fabric reset had begun can then never go out with a request.
  assign load = (current == CAPTURE) && core_up && settled;
  assign launch = (current == LAUNCH) && core_up;

  always_ff @(posedge hclk) begin
    if (load) begin
      request_wdata <= ahb_hwdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (launch) begin
      request_index <= address_index;
      request_write <= address_write;
    end
  end

  // The toggle keeps its value through a reset of either side alone, because the core side takes the toggle's
  // current value as settled while it is in reset and settling. It is cleared only when the fabric is in reset
  // and the core side allows it, when no request can be raised and the core side follows the flag.
  always_ff @(posedge hclk) begin
    if (!fabric_up && clear_open) begin
      request_toggle <= 1'b0;
    end else if (launch) begin
      request_toggle <= !request_toggle;
    end
  end

endmodule
