// AXI4-Lite slave on axi_clk, handing one access at a time to the core.
module rsd_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  // AXI4-Lite
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [16:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [16:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // core
  output logic        request_valid,       // one axi_clk cycle per access handed over
  output logic        request_write,
  output logic [16:2] request_address,
  output logic [11:0] request_data,
  output logic        request_strobe_full,
  input  logic        request_held,        // clk domain: the core holds an access
  input  logic        response_error,
  input  logic [31:0] response_data
);

  logic [16:2] write_address;
  logic [16:2] read_address;
  logic        write_address_full;
  logic        write_data_full;
  logic        read_address_full;
  logic        awaiting;
  logic        idle;
  logic        write_waiting;
  logic        issue_write;
  logic        issue_read;
  logic        issue;
  logic        take_write_address;
  logic        take_write_data;
  logic        take_read_address;
  logic        response_arrived;
  logic        next_write_address_full;
  logic        next_write_data_full;
  logic        next_read_address_full;
  logic        next_outstanding;

  // HANDSHAKE
  // The core takes request_valid at the next clk edge and holds the access
  // until it answers, so from the following axi_clk edge request_held alone
  // says whether it is open. Only the core's reset clears request_held, so
  // an access handed over before an AXI reset finishes in the core while
  // the ready signals stay low.
  assign idle = ~request_held & ~awaiting & ~s_axi_bvalid & ~s_axi_rvalid;
  assign write_waiting = write_address_full & write_data_full;
  assign issue_write = axi_rst_n & idle & write_waiting;
  assign issue_read = axi_rst_n & idle & ~write_waiting & read_address_full;
  assign issue = issue_write | issue_read;
  assign response_arrived = awaiting & ~request_held;

  assign take_write_address = s_axi_awvalid & s_axi_awready;
  assign take_write_data = s_axi_wvalid & s_axi_wready;
  assign take_read_address = s_axi_arvalid & s_axi_arready;

  assign next_write_address_full = (write_address_full | take_write_address) & ~issue_write;
  assign next_write_data_full = (write_data_full | take_write_data) & ~issue_write;
  assign next_read_address_full = (read_address_full | take_read_address) & ~issue_read;
  assign next_outstanding = request_held | issue;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      write_address_full <= 1'b0;
      write_data_full    <= 1'b0;
      read_address_full  <= 1'b0;
      awaiting           <= 1'b0;
      s_axi_awready      <= 1'b0;
      s_axi_wready       <= 1'b0;
      s_axi_arready      <= 1'b0;
      s_axi_bvalid       <= 1'b0;
      s_axi_rvalid       <= 1'b0;
    end else begin
      write_address_full <= next_write_address_full;
      write_data_full    <= next_write_data_full;
      read_address_full  <= next_read_address_full;
      awaiting           <= issue | (awaiting & request_held);
      s_axi_awready      <= ~next_write_address_full & ~next_outstanding;
      s_axi_wready       <= ~next_write_data_full & ~next_outstanding;
      s_axi_arready      <= ~next_read_address_full & ~next_outstanding;
      s_axi_bvalid       <= (response_arrived & request_write) | (s_axi_bvalid & ~s_axi_bready);
      s_axi_rvalid       <= (response_arrived & ~request_write) | (s_axi_rvalid & ~s_axi_rready);
    end
  end

  // REQUEST REGISTERS
  // These keep their state through an AXI reset, so that an access already
  // handed to the core completes there.
  always_ff @(posedge axi_clk) begin
    if (take_write_address) begin
      write_address <= s_axi_awaddr[16:2];
    end
    if (take_write_data) begin
      request_data        <= s_axi_wdata[11:0];
      request_strobe_full <= &s_axi_wstrb;
    end
    if (take_read_address) begin
      read_address <= s_axi_araddr[16:2];
    end
    if (issue) begin
      request_write <= issue_write;
    end
  end

  always_ff @(posedge axi_clk) begin
    request_valid <= issue;
  end

  assign request_address = request_write ? write_address : read_address;

  // RESPONSE REGISTERS
  always_ff @(posedge axi_clk) begin
    if (response_arrived) begin
      s_axi_bresp <= {response_error, 1'b0};
      s_axi_rresp <= {response_error, 1'b0};
      s_axi_rdata <= response_data;
    end
  end

endmodule
