// AHB-Lite subordinate of the register port, fabric clock.
// A transfer is checked at its address phase and either answered with ERROR at
// once or handed to the bridge as one request, with wait states until the
// bridge reports it done. Every output is registered, and hrdata is 0 except in
// the last cycle of a read that ends with OKAY.

module ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ahb_hsel,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic        ahb_hmastlock,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        fab_req,
  output logic        fab_write,
  output logic [15:0] fab_addr,
  output logic [31:0] fab_wdata,
  input  logic        fab_done,
  input  logic [31:0] fab_rdata,
  input  logic        fab_error,
  input  logic        fab_sample_ready
);

  typedef enum logic [1:0] {
    READY,
    WAIT,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t state;
  logic   take;
  logic   refuse;

  // Burst type, protection and lock are not used by this port.
  logic unused_inputs;
  assign unused_inputs = ^{ahb_haddr[31:16], ahb_htrans[0], ahb_hburst, ahb_hprot, ahb_hmastlock};

  // Address phase
  assign take = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign refuse = (ahb_hsize != 3'd2) | ~fab_sample_ready;

  // Write data is valid in the first data-phase cycle, which is the cycle of
  // fab_req, so the bridge takes it straight from the bus.
  assign fab_wdata = ahb_hwdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= READY;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      fab_req <= 1'b0;
    end else begin
      fab_req <= 1'b0;
      ahb_hrdata <= '0;
      case (state)
        READY, ERROR_LAST: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
          state <= READY;
          if (take) begin
            ahb_hreadyout <= 1'b0;
            if (refuse) begin
              ahb_hresp <= 1'b1;
              state <= ERROR_FIRST;
            end else begin
              fab_req <= 1'b1;
              state <= WAIT;
            end
          end
        end
        WAIT: begin
          // The bridge formed fab_error a cycle ago. The ready level of this
          // cycle is checked as well, so that no OKAY is driven once the
          // synchronized sample-ready has fallen.
          if (fab_done) begin
            if (fab_error || !fab_sample_ready) begin
              ahb_hresp <= 1'b1;
              state <= ERROR_FIRST;
            end else begin
              ahb_hreadyout <= 1'b1;
              ahb_hrdata <= fab_write ? 32'd0 : fab_rdata;
              state <= READY;
            end
          end
        end
        default: begin
          ahb_hreadyout <= 1'b1;
          state <= ERROR_LAST;
        end
      endcase
    end
  end

  // Request fields
  always_ff @(posedge clk) begin
    if (take && ahb_hreadyout) begin
      fab_addr <= ahb_haddr[15:0];
      fab_write <= ahb_hwrite;
    end
  end

endmodule
