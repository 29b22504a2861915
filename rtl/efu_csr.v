// Register access, counters and reset sweep

module efu_csr (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         axi_in_reset,

    // request from the AXI domain
    input  wire         req,
    input  wire         req_write,
    input  wire [15:0]  req_addr,
    input  wire [31:0]  req_wdata,
    input  wire [3:0]   req_strb,
    output wire         ack,
    output wire         ack_error,
    output wire [31:0]  ack_rdata,

    // status to the AXI domain
    output wire         core_ready,
    output wire         status_expand_idle,
    output wire         status_release_idle,

    // reset sweep
    output wire         sweep_active,
    output wire [7:0]   sweep_row,
    output wire         sweep_dir,

    // directory and list access
    output wire         tbl_req,
    output wire         tbl_write,
    output wire         tbl_list,
    output wire [8:0]   tbl_index,
    output wire [127:0] tbl_wdata,
    input  wire         tbl_ack,
    input  wire [127:0] tbl_rdata,

    // sequence number access, one request per lane
    output wire [3:0]   seq_req,
    output wire         seq_write,
    output wire [8:0]   seq_index,
    output wire [15:0]  seq_wdata,
    input  wire [3:0]   seq_ack,
    input  wire [63:0]  seq_rdata,

    // count read access
    output wire         cnt_req,
    output wire [10:0]  cnt_index,
    input  wire         cnt_ack,
    input  wire [15:0]  cnt_rdata,

    // status and counter events
    input  wire         expand_idle,
    input  wire         release_idle,
    input  wire         accept_pulse,
    input  wire         drop_pulse,
    input  wire         invalid_pulse,
    input  wire         short_pulse,
    input  wire         underflow_pulse,
    input  wire         set_nonzero_pulse,
    input  wire         free0_pulse,
    input  wire         free1_pulse,
    input  wire [3:0]   event_pulse,
    input  wire [3:0]   excess_pulse
);

    // reset sweep
    reg       sweep_done;
    reg [7:0] row;
    reg       clear_pending;

    wire sweep_last = (&row[6:0]) & (row[7] | ~clear_pending);

    always @(posedge clk) begin
        if (rst) begin
            sweep_done <= 1'b0;
            row        <= 8'd0;
        end else if (!sweep_done) begin
            sweep_done <= sweep_last;
            row        <= row + 8'd1;
        end
    end

    // The flag has no reset, so that a core reset alone never cancels a
    // directory clear. Row 255 is reached only by a sweep that clears it.
    always @(posedge clk) begin
        if (rst & axi_in_reset) begin
            clear_pending <= 1'b1;
        end else if (~rst & (&row)) begin
            clear_pending <= 1'b0;
        end
    end

    assign core_ready   = sweep_done;
    assign sweep_active = ~sweep_done;
    assign sweep_row    = row;
    assign sweep_dir    = clear_pending;

    // sample status
    reg expand_idle_sample;
    reg release_idle_sample;

    always @(posedge clk) begin
        expand_idle_sample  <= expand_idle;
        release_idle_sample <= release_idle;
    end

    assign status_expand_idle  = expand_idle_sample;
    assign status_release_idle = release_idle_sample;

    // counters
    wire [479:0] counter_value;
    reg          counter_clear;

    wire         counter_zero  = rst | counter_clear;
    wire [14:0]  count_first   = {excess_pulse, event_pulse, free0_pulse,
                                  set_nonzero_pulse, underflow_pulse,
                                  short_pulse, invalid_pulse, drop_pulse,
                                  accept_pulse};
    wire [14:0]  count_second  = {8'd0, free1_pulse, 6'd0};

    genvar index;
    generate
        for (index = 0; index < 15; index = index + 1) begin : counter
            wire       counter_clk;
            wire       two_events = count_first[index] & count_second[index];
            reg [31:0] value;

            efu_clock_gate u_gate (
                .clk         (clk),
                .enable      (counter_zero | count_first[index] | count_second[index]),
                .test_enable (scan_en),
                .gated_clk   (counter_clk)
            );

            // The clock runs only on an event, so the data path adds 1, or 2
            // when both frees come in one cycle.
            always @(posedge counter_clk) begin
                if (counter_zero) begin
                    value <= 32'd0;
                end else begin
                    value <= value + {30'd0, two_events, ~two_events};
                end
            end

            assign counter_value[32*index+31:32*index] = value;
        end
    endgenerate

    // select counter
    reg [31:0] counter_read;
    reg        counter_hit;

    always @(*) begin
        counter_hit = 1'b1;
        case (req_addr[7:2])
            6'd4:    counter_read = counter_value[31:0];
            6'd5:    counter_read = counter_value[63:32];
            6'd6:    counter_read = counter_value[95:64];
            6'd7:    counter_read = counter_value[127:96];
            6'd8:    counter_read = counter_value[159:128];
            6'd9:    counter_read = counter_value[191:160];
            6'd10:   counter_read = counter_value[223:192];
            6'd12:   counter_read = counter_value[255:224];
            6'd13:   counter_read = counter_value[287:256];
            6'd14:   counter_read = counter_value[319:288];
            6'd15:   counter_read = counter_value[351:320];
            6'd16:   counter_read = counter_value[383:352];
            6'd17:   counter_read = counter_value[415:384];
            6'd18:   counter_read = counter_value[447:416];
            6'd19:   counter_read = counter_value[479:448];
            default: begin
                counter_hit  = 1'b0;
                counter_read = 32'd0;
            end
        endcase
    end

    // decode address
    wire control_space   = req_addr[15:8] == 8'h00;
    wire directory_space = req_addr[15:11] == 5'b00010;
    wire list_space      = req_addr[15:13] == 3'b001;
    wire sequence_space  = req_addr[15:13] == 3'b010;
    wire count_space     = req_addr[15:13] == 3'b011;
    wire clear_register  = control_space & (req_addr[7:2] == 6'd1);
    wire counter_space   = control_space & counter_hit;
    wire last_word       = req_addr[3:2] == 2'd3;

    // check access
    wire mapped          = clear_register | counter_space | directory_space
                         | list_space | sequence_space | count_space;
    wire strobe_error    = req_write & (req_strb != 4'hf);
    wire read_only_error = req_write & (counter_space | count_space);
    wire group_error     = req_write & directory_space & req_wdata[12] & (|req_wdata[11:0]);
    wire error           = ~mapped | strobe_error | read_only_error | group_error;

    // route access
    wire table_access    = (directory_space | list_space & (~req_write | last_word)) & ~error;
    wire sequence_access = sequence_space & ~error;
    wire count_access    = count_space & ~error;
    wire local_access    = ~(table_access | sequence_access | count_access);

    // request handshake
    reg       acknowledge;
    reg       table_request;
    reg [3:0] sequence_request;
    reg       count_request;
    reg       dropped;

    wire       busy      = table_request | (|sequence_request) | count_request;
    wire       start     = req & ~acknowledge & ~busy & ~axi_in_reset;
    wire       unit_done = tbl_ack | (|seq_ack) | cnt_ack;
    wire       drop      = dropped | axi_in_reset;
    wire       complete  = start & local_access | unit_done & ~drop;
    wire [3:0] lane      = 4'b0001 << req_addr[3:2];

    // A unit request that the AXI reset dropped runs to its end without an
    // acknowledge. A COUNT read can wait on its bank past the reset, and the
    // access after the reset would take its acknowledge and data as its own.
    always @(posedge clk) begin
        if (rst) begin
            acknowledge      <= 1'b0;
            table_request    <= 1'b0;
            sequence_request <= 4'd0;
            count_request    <= 1'b0;
            dropped          <= 1'b0;
        end else begin
            acknowledge      <= acknowledge ? req : complete;
            table_request    <= table_request & ~tbl_ack | start & table_access;
            sequence_request <= sequence_request & ~seq_ack | {4{start & sequence_access}} & lane;
            count_request    <= count_request & ~cnt_ack | start & count_access;
            dropped          <= drop & busy & ~unit_done;
        end
    end

    // Register the clear to keep the address decode off the 480 counter
    // flops. It needs no reset, because the core reset clears them anyway.
    always @(posedge clk) begin
        counter_clear <= start & clear_register & req_write & ~error & req_wdata[0];
    end

    // collect read data
    reg [31:0] read_word;

    always @(*) begin
        case (req_addr[14:12])
            3'b000:         read_word = counter_read;
            3'b001:         read_word = tbl_rdata[31:0];
            3'b010, 3'b011: read_word = tbl_rdata[32*req_addr[3:2] +: 32];
            3'b100, 3'b101: read_word = {16'd0, seq_rdata[16*req_addr[3:2] +: 16]};
            default:        read_word = {16'd0, cnt_rdata};
        endcase
    end

    // hold response
    wire       response_clk;
    reg        response_error;
    reg [31:0] response_data;

    efu_clock_gate u_response_gate (
        .clk         (clk),
        .enable      (complete),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    always @(posedge response_clk) begin
        response_error <= error;
        response_data  <= read_word;
    end

    assign ack       = acknowledge;
    assign ack_error = response_error;
    assign ack_rdata = response_data;

    // list row buffer
    wire [95:0] row_buffer;
    wire        buffer_write = start & list_space & req_write & ~error;

    generate
        for (index = 0; index < 3; index = index + 1) begin : buffer
            wire       buffer_clk;
            reg [31:0] word;

            efu_clock_gate u_gate (
                .clk         (clk),
                .enable      (buffer_write & (req_addr[3:2] == index)),
                .test_enable (scan_en),
                .gated_clk   (buffer_clk)
            );

            always @(posedge buffer_clk) begin
                word <= req_wdata;
            end

            assign row_buffer[32*index+31:32*index] = word;
        end
    endgenerate

    // unit requests
    assign tbl_req   = table_request;
    assign tbl_write = req_write;
    assign tbl_list  = req_addr[13];
    assign tbl_index = req_addr[13] ? req_addr[12:4] : req_addr[10:2];
    assign tbl_wdata = {req_wdata, row_buffer[95:32], req_addr[13] ? row_buffer[31:0] : req_wdata};

    assign seq_req   = sequence_request;
    assign seq_write = req_write;
    assign seq_index = req_addr[12:4];
    assign seq_wdata = req_wdata[15:0];

    assign cnt_req   = count_request;
    assign cnt_index = req_addr[12:2];

endmodule
