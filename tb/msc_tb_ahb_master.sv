// AHB-Lite master
module msc_tb_ahb_master
  import msc_tb_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [31:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  // settings
  int wait_limit = 8;
  logic select = 1'b1;
  logic [1:0] trans = 2'b10;
  bit exact_error = 1'b1;
  real drive_delay_ns = 0.1;

  // statistics
  longint transfers = 0;
  longint errors = 0;
  int     last_waits = 0;
  real    address_time = 0.0;
  longint cycle = 0;
  logic   previous_hready = 1'b1;
  logic   previous_hresp = 1'b0;
  int     reset_edges = 0;
  logic   reset_sampled = 1'b0;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = '0;
  end

  function automatic void drive_address(input logic [31:0] address, input bit write, input logic [2:0] size);
    hsel = select;
    haddr = address;
    htrans = trans;
    hwrite = write;
    hsize = size;
    hburst = 3'd0;
    hprot = 4'b0011;
  endfunction

  function automatic void drive_idle(input logic [31:0] wdata);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = wdata;
  endfunction

  // Drive an address phase and return at the edge that takes it. The caller drives the data phase.
  task automatic address_phase(input logic [31:0] address, input bit write, input logic [2:0] size);
    @(posedge hclk);
    #(drive_delay_ns);
    drive_address(address, write, size);
    do begin
      @(posedge hclk);
    end while (!hready);
    address_time = $realtime;
  endtask

  // Run one single transfer. Signals change a little after the clock edge, because NBAs in a task act as blocking
  // assignments in Verilator. With start_now set the caller has already made that step after an edge.
  task automatic transfer(input logic [31:0] address, input bit write, input logic [31:0] wdata, input logic [2:0] size,
                          input bit start_now, output logic [31:0] rdata, output bit error);
    int waits;
    if (!start_now) begin
      @(posedge hclk);
      #(drive_delay_ns);
    end

    // address phase
    drive_address(address, write, size);
    do begin
      @(posedge hclk);
    end while (!hready);
    address_time = $realtime;

    // data phase
    #(drive_delay_ns);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    if (write) begin
      hwdata = wdata;
    end
    waits = 0;
    forever begin
      @(posedge hclk);
      if (hready) begin
        break;
      end
      waits++;
      if (waits > wait_limit) begin
        bench_fail($sformatf("AHB %s of 0x%03h waited more than %0d cycles", write ? "write" : "read", address,
                             wait_limit));
      end
    end
    rdata = hrdata;
    error = hresp;
    last_waits = waits;
    if (!(select && trans[1])) begin
      return;
    end
    if (error && exact_error && waits != 1) begin
      bench_fail($sformatf("AHB ERROR for 0x%03h after %0d wait states, expected 1", address, waits));
    end
    if ((error || write) && hrdata !== '0) begin
      bench_error("hrdata", $sformatf("AHB hrdata 0x%08h on a write or ERROR response to 0x%03h", hrdata, address));
    end
    transfers++;
    if (error) begin
      errors++;
    end
  endtask

  // sample hresetn as the slave does
  always @(negedge hclk) begin
    reset_sampled = !hresetn;
  end

  // restart the count at each release
  always @(posedge hresetn) begin
    reset_edges = 0;
  end

  always @(posedge hclk) begin
    cycle++;

    // Count only the edges that follow a low sample of hresetn. The slave is idle from the first such edge, and
    // the outputs it set there are read at the next one.
    if (!hresetn) begin
      if (reset_sampled) begin
        reset_edges++;
      end
      if (reset_edges >= 2 && (!hready || hresp || hrdata !== '0)) begin
        bench_fail("AHB slave not idle with OKAY and zero data while hresetn is low");
      end
    end else begin
      // An ERROR must take two cycles, the first with hreadyout low.
      if (hready && hresp && !(previous_hresp && !previous_hready)) begin
        bench_fail("AHB ERROR response without its first cycle");
      end
      if (previous_hresp && !previous_hready && !hresp) begin
        bench_fail("AHB ERROR response not completed in its second cycle");
      end
    end
    previous_hready = hready;
    previous_hresp = hresp;
  end

endmodule
