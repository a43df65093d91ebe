module vps_axi_slave (
  input logic clock,
  input logic reset_n,
  input logic ports_open,
  input logic axi_awvalid,
  output logic axi_awready,
  // byte address bits below the word are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input logic [11:0] axi_awaddr,
  input logic [11:0] axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input logic axi_wvalid,
  output logic axi_wready,
  input logic [31:0] axi_wdata,
  input logic [3:0] axi_wstrb,
  output logic axi_bvalid,
  input logic axi_bready,
  output logic [1:0] axi_bresp,
  input logic axi_arvalid,
  output logic axi_arready,
  output logic axi_rvalid,
  input logic axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,
  output logic write_enable,
  output logic [9:0] write_word,
  output logic [31:0] write_data,
  output logic [3:0] write_strobe,
  input logic write_error,
  output logic [9:0] read_word,
  input logic [31:0] read_data,
  input logic read_error
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // write: ready is raised for one cycle after both valids are seen, so no port path is combinational
  logic write_ready;
  logic response_valid;

  assign axi_awready = write_ready & ports_open;
  assign axi_wready = write_ready & ports_open;
  assign axi_bvalid = response_valid & ports_open;
  assign write_enable = axi_awvalid & axi_wvalid & axi_awready;
  assign write_word = axi_awaddr[11:2];
  assign write_data = axi_wdata;
  assign write_strobe = axi_wstrb;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_ready <= 1'b0;
      response_valid <= 1'b0;
      axi_bresp <= OKAY;
    end else begin
      write_ready <= axi_awvalid & axi_wvalid & ~write_ready & ~response_valid;
      response_valid <= write_enable | (response_valid & ~(axi_bvalid & axi_bready));
      if (write_enable) begin
        axi_bresp <= write_error ? SLVERR : OKAY;
      end
    end
  end

  // read
  logic read_valid;
  logic read_enable;

  assign axi_arready = ~read_valid & ports_open;
  assign axi_rvalid = read_valid & ports_open;
  assign read_enable = axi_arvalid & axi_arready;
  assign read_word = axi_araddr[11:2];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      axi_rresp <= OKAY;
    end else begin
      read_valid <= read_enable | (read_valid & ~(axi_rvalid & axi_rready));
      if (read_enable) begin
        axi_rresp <= read_error ? SLVERR : OKAY;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (read_enable) begin
      axi_rdata <= read_error ? '0 : read_data;
    end
  end

endmodule
