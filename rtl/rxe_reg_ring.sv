// Register ring node

module rxe_reg_ring #(
    parameter logic [7:0] RING_NODE = 8'h10
) (
    input  logic                ring_clk,
    input  logic                rst_n,

    input  logic                ring_in_valid,
    input  logic [63:0]         ring_in_data,
    output logic                ring_out_valid,
    output logic [63:0]         ring_out_data,

    input  logic                core_in_reset,
    input  logic                status_valid,
    input  logic                status_idle,
    input  logic                status_clearing,
    input  logic                status_running,
    input  logic                status_enabled,
    input  logic [15:0]         status_producer,
    input  logic [31:0]         count_placed,
    input  logic [31:0]         count_duplicates,
    input  logic [31:0]         count_beyond,
    input  logic [31:0]         count_refused,
    input  logic [31:0]         count_nacks,
    input  logic [31:0]         count_completions,
    input  logic [31:0]         count_errors,
    input  logic                status_config_valid,
    input  logic                status_init_done,

    output logic                config_changed,
    output logic                enable,
    output logic [60:0]         cq_base,
    output logic [4:0]          cq_size,
    output logic [15:0]         cq_consumer,
    output logic                base_written,
    output logic [9:0]          init_flow,
    output logic [23:0]         init_psn,
    output logic                init_toggle,
    output logic                init_busy
);

    localparam logic [63:0] ID_VALUE = 64'h4b41_4755_5258_0001;

    // Register indices (byte address / 8)
    localparam logic [3:0] REG_ID = 4'd0;
    localparam logic [3:0] REG_CONTROL = 4'd1;
    localparam logic [3:0] REG_CQ_BASE = 4'd2;
    localparam logic [3:0] REG_CQ_SIZE = 4'd3;
    localparam logic [3:0] REG_CQ_CONSUMER = 4'd4;
    localparam logic [3:0] REG_NACK_DISTANCE = 4'd5;
    localparam logic [3:0] REG_FLOW_INIT = 4'd6;
    localparam logic [3:0] REG_STATUS = 4'd7;
    localparam logic [3:0] REG_COUNT_PLACED = 4'd8;
    localparam logic [3:0] REG_COUNT_DROPPED = 4'd9;
    localparam logic [3:0] REG_COUNT_ACKED = 4'd10;
    localparam logic [3:0] REG_COUNT_ERRORS = 4'd11;

    localparam logic [1:0] KIND_READ = 2'd1;
    localparam logic [1:0] KIND_WRITE = 2'd2;
    localparam logic [1:0] KIND_RESPONSE = 2'd3;

    // Input register and frame position
    logic         in_valid_q;
    logic [63:0]  in_data_q;
    logic         in_second_q;
    logic         expect_second;

    always_ff @(posedge ring_clk) begin
        if (!rst_n) begin
            in_valid_q <= 1'b0;
            in_second_q <= 1'b0;
        end else begin
            in_valid_q <= ring_in_valid;
            in_second_q <= ring_in_valid && expect_second;
        end
    end

    // Track the frame position during reset too
    // A frame cut by the end of the reset is then dropped whole, instead of its data word being taken as a command.
    // Every cycle without a valid word clears the position, which serves as its reset.
    always_ff @(posedge ring_clk) begin
        expect_second <= ring_in_valid && !expect_second;
    end

    always_ff @(posedge ring_clk) begin
        if (ring_in_valid) begin
            in_data_q <= ring_in_data;
        end
    end

    // Decode a command addressed to this node
    // The data word of the frame is at the input while its command is decoded. A write is checked and applied in that cycle.
    logic         command;
    logic [1:0]   kind;
    logic [15:0]  address;
    logic [3:0]   index;
    logic         for_this_node;
    logic         mapped;
    logic         core_register;
    logic         size_legal;
    logic         error;
    logic         write;

    // Register state
    logic         enable_q;
    logic [60:0]  base_q;
    logic [4:0]   size_q;
    logic [15:0]  consumer_q;
    logic [39:0]  flow_init_q;
    logic         base_written_q;
    logic         init_toggle_q;
    logic         init_busy_q;
    logic         config_changed_q;

    // Take a command only with its data word right behind it
    assign command = in_valid_q && !in_second_q && ring_in_valid;
    assign kind = in_data_q[63:62];
    assign address = in_data_q[15:0];
    assign index = address[6:3];
    assign for_this_node = command && (kind == KIND_READ || kind == KIND_WRITE) && (in_data_q[55:48] == RING_NODE);
    assign mapped = (address[15:7] == 9'd0) && (address[2:0] == 3'd0) && (index <= REG_COUNT_ERRORS);
    assign core_register = (index >= REG_STATUS);
    assign size_legal = (ring_in_data[4:0] >= 5'd3) && (ring_in_data[4:0] <= 5'd16);

    always_comb begin
        error = !mapped;
        if (kind == KIND_READ) begin
            if (core_register && (core_in_reset || !status_valid)) begin
                error = 1'b1;
            end
        end else begin
            if (index == REG_ID || core_register) begin
                error = 1'b1;
            end
            if (index == REG_CQ_SIZE && !size_legal) begin
                error = 1'b1;
            end
            if (index == REG_FLOW_INIT && init_busy_q) begin
                error = 1'b1;
            end
        end
    end

    assign write = for_this_node && (kind == KIND_WRITE) && !error;

    // Remember the request until its data word passes
    logic         request_q;
    logic         request_read_q;
    logic         request_error_q;
    logic [3:0]   request_index_q;

    always_ff @(posedge ring_clk) begin
        if (!rst_n) begin
            request_q <= 1'b0;
        end else begin
            request_q <= for_this_node;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (for_this_node) begin
            request_read_q <= (kind == KIND_READ);
            request_error_q <= error;
            request_index_q <= index;
        end
    end

    // Apply writes
    always_ff @(posedge ring_clk) begin
        if (!rst_n) begin
            enable_q <= 1'b0;
            base_q <= 61'd0;
            size_q <= 5'd10;
            consumer_q <= 16'd0;
            flow_init_q <= 40'd0;
            base_written_q <= 1'b0;
            init_toggle_q <= 1'b0;
            init_busy_q <= 1'b0;
            config_changed_q <= 1'b0;
        end else begin
            config_changed_q <= write && (index != REG_NACK_DISTANCE);
            base_written_q <= write && (index == REG_CQ_BASE);
            if (init_busy_q && status_valid && status_config_valid && (status_init_done == init_toggle_q)) begin
                init_busy_q <= 1'b0;
            end
            if (write) begin
                case (index)
                    REG_CONTROL: begin
                        enable_q <= ring_in_data[0];
                    end
                    REG_CQ_BASE: begin
                        base_q <= ring_in_data[63:3];
                        consumer_q <= 16'd0;
                    end
                    REG_CQ_SIZE: begin
                        size_q <= ring_in_data[4:0];
                    end
                    REG_CQ_CONSUMER: begin
                        consumer_q <= ring_in_data[15:0];
                    end
                    REG_FLOW_INIT: begin
                        flow_init_q <= ring_in_data[39:0];
                        init_toggle_q <= !init_toggle_q;
                        init_busy_q <= 1'b1;
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    // Read multiplexer
    logic [63:0]  read_value;

    always_comb begin
        case (request_index_q)
            REG_ID:            read_value = ID_VALUE;
            REG_CONTROL:       read_value = {63'd0, enable_q};
            REG_CQ_BASE:       read_value = {base_q, 3'd0};
            REG_CQ_SIZE:       read_value = {59'd0, size_q};
            REG_CQ_CONSUMER:   read_value = {48'd0, consumer_q};
            REG_FLOW_INIT:     read_value = {init_busy_q, 23'd0, flow_init_q};
            REG_STATUS:        read_value = {16'd0, status_producer, 28'd0, status_enabled, status_running, status_clearing, status_idle};
            REG_COUNT_PLACED:  read_value = {count_duplicates, count_placed};
            REG_COUNT_DROPPED: read_value = {count_refused, count_beyond};
            REG_COUNT_ACKED:   read_value = {count_completions, count_nacks};
            REG_COUNT_ERRORS:  read_value = {32'd0, count_errors};
            default:           read_value = 64'd0;
        endcase
    end

    // Output register: response in place of the request, everything else passed on
    logic         out_valid_q;
    logic [63:0]  out_data_q;

    // Pass whole frames only
    // A command word leaves only when its data word follows, and a data word only when its command word left.
    logic         frame_whole;

    assign frame_whole = in_second_q ? out_valid_q : ring_in_valid;

    always_ff @(posedge ring_clk) begin
        if (!rst_n) begin
            out_valid_q <= 1'b0;
        end else begin
            out_valid_q <= in_valid_q && frame_whole;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (for_this_node) begin
            out_data_q <= {KIND_RESPONSE, error, in_data_q[60:0]};
        end else if (in_second_q && request_q) begin
            out_data_q <= (request_read_q && !request_error_q) ? read_value : 64'd0;
        end else if (in_valid_q) begin
            out_data_q <= in_data_q;
        end
    end

    assign ring_out_valid = out_valid_q;
    assign ring_out_data = out_data_q;
    assign config_changed = config_changed_q;
    assign enable = enable_q;
    assign cq_base = base_q;
    assign cq_size = size_q;
    assign cq_consumer = consumer_q;
    assign base_written = base_written_q;
    assign init_flow = flow_init_q[9:0];
    assign init_psn = flow_init_q[39:16];
    assign init_toggle = init_toggle_q;
    assign init_busy = init_busy_q;

endmodule
