// AXI4-Lite slave

module efu_axi (
    input  wire         clk,
    input  wire         rst,
    input  wire         hs_rst,

    // AXI4-Lite slave port
    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [15:0]  s_axi_awaddr,
    input  wire [2:0]   s_axi_awprot,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    output wire [1:0]   s_axi_bresp,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    input  wire [15:0]  s_axi_araddr,
    input  wire [2:0]   s_axi_arprot,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,

    // request to the core domain
    output wire         req,
    output wire         req_write,
    output wire [15:0]  req_addr,
    output wire [31:0]  req_wdata,
    output wire [3:0]   req_strb,
    input  wire         ack,
    input  wire         ack_error,
    input  wire [31:0]  ack_rdata,

    // core status
    input  wire         core_ready,
    input  wire         status_expand_idle,
    input  wire         status_release_idle
);

    reg        write_ready;
    reg        read_ready;
    reg        decide;
    reg        request;
    reg        write_valid;
    reg        read_valid;
    reg        write;
    reg [15:2] address;
    reg [31:0] write_data;
    reg [3:0]  write_strobe;
    reg        error;
    reg [31:0] read_data;

    // choose the next transaction
    wire idle          = ~(write_ready | read_ready | decide | request | write_valid | read_valid);
    wire write_pending = s_axi_awvalid & s_axi_wvalid;
    wire take_write    = idle & write_pending & (~s_axi_arvalid | ~write);
    wire take_read     = idle & s_axi_arvalid & (~write_pending | write);

    // A master reset with axi_rst_n drops its valids at once, edges before the
    // synchronized reset reaches these flops. Take a transaction only at an
    // edge that sees its valids with the ready, so that nothing the bus shows
    // after the valids fell is taken.
    wire write_taken = write_ready & s_axi_awvalid & s_axi_wvalid;
    wire read_taken  = read_ready & s_axi_arvalid;

    // raise the ready for one cycle
    always @(posedge clk) begin
        if (hs_rst) begin
            write_ready <= 1'b0;
            read_ready  <= 1'b0;
        end else begin
            write_ready <= take_write;
            read_ready  <= take_read;
        end
    end

    // capture the transaction
    always @(posedge clk) begin
        if (rst) begin
            decide <= 1'b0;
        end else begin
            decide <= write_taken | read_taken;
        end
    end

    // Leave the direction without a reset, because the core can still hold
    // a request that an AXI reset dropped. It also picks the next direction
    // when a write and a read wait together.
    always @(posedge clk) begin
        if (write_taken | read_taken) begin
            write   <= write_taken;
            address <= write_taken ? s_axi_awaddr[15:2] : s_axi_araddr[15:2];
        end
        if (write_taken) begin
            write_data   <= s_axi_wdata;
            write_strobe <= s_axi_wstrb;
        end
    end

    // answer STATUS here, and the rest while the core is down
    wire status  = address == 14'd0;
    wire respond = decide & (status | ~core_ready) | request & (ack | ~core_ready);

    // request the core
    always @(posedge clk) begin
        if (rst) begin
            request <= 1'b0;
        end else begin
            request <= core_ready & (request ? ~ack : decide & ~status);
        end
    end

    // respond
    always @(posedge clk) begin
        if (hs_rst) begin
            write_valid <= 1'b0;
            read_valid  <= 1'b0;
        end else begin
            write_valid <= write_valid ? ~s_axi_bready : respond & write;
            read_valid  <= read_valid ? ~s_axi_rready : respond & ~write;
        end
    end

    always @(posedge clk) begin
        if (decide | request) begin
            error     <= request ? ack_error | ~ack : write | ~status;
            read_data <= request ? ack_rdata : {29'd0, status_release_idle, status_expand_idle, core_ready};
        end
    end

    assign s_axi_awready = write_ready;
    assign s_axi_wready  = write_ready;
    assign s_axi_arready = read_ready;
    assign s_axi_bvalid  = write_valid;
    assign s_axi_bresp   = {error, 1'b0};
    assign s_axi_rvalid  = read_valid;
    assign s_axi_rdata   = read_data;
    assign s_axi_rresp   = {error, 1'b0};

    assign req       = request;
    assign req_write = write;
    assign req_addr  = {address, 2'b00};
    assign req_wdata = write_data;
    assign req_strb  = write_strobe;

endmodule
