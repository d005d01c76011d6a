// Configuration handshake to the core

module rxe_config_cdc (
    input  logic                ring_clk,
    input  logic                ring_rst_n,
    input  logic                core_in_reset,
    input  logic                config_changed,
    input  logic                ring_enable,
    input  logic [60:0]         ring_base,
    input  logic [4:0]          ring_size,
    input  logic [15:0]         ring_consumer,
    input  logic                ring_base_written,
    input  logic [9:0]          ring_init_flow,
    input  logic [23:0]         ring_init_psn,
    input  logic                ring_init_toggle,
    input  logic                ring_init_busy,

    input  logic                clk,
    input  logic                rst_n,
    input  logic                ring_in_reset,
    input  logic                init_taken,
    output logic                config_valid,
    output logic                enabled,
    output logic [60:0]         cq_base,
    output logic [4:0]          cq_size,
    output logic [15:0]         cq_consumer,
    output logic                base_event,
    output logic                init_request,
    output logic [9:0]          init_flow,
    output logic [23:0]         init_psn,
    output logic                init_done
);

    localparam int WORD_BITS = 120;

    // Ring side: hold a full copy until the acknowledge returns
    logic [WORD_BITS-1:0] holding;
    logic                 dirty;
    logic                 request;
    logic                 acknowledge;
    logic                 acknowledge_sync;
    logic                 load;
    logic                 base_pending;

    rxe_sync u_acknowledge_sync (
        .clk      (ring_clk),
        .async_in (acknowledge),
        .sync_out (acknowledge_sync)
    );

    assign load = dirty && !request && !acknowledge_sync;

    // Send again after every change and while the core is in reset
    // A write of CQ_BASE is kept as pending until a copy is loaded, and that copy carries it as an event.
    // Every loaded copy is taken by the core exactly once, so no write of CQ_BASE is lost, however close
    // the writes come or whether the core is in reset. A write in the cycle of a load stays pending for
    // the next copy, which then carries its base.
    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            dirty <= 1'b1;
            request <= 1'b0;
            base_pending <= 1'b0;
        end else begin
            dirty <= (dirty && !load) || config_changed || core_in_reset;
            request <= load || (request && !acknowledge_sync);
            base_pending <= (base_pending && !load) || ring_base_written;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (load) begin
            holding <= {ring_init_busy, ring_init_toggle, ring_init_psn, ring_init_flow, base_pending,
                        ring_consumer, ring_size, ring_base, ring_enable};
        end
    end

    // Core side: take the copy and turn toggles into events
    logic                 request_sync;
    logic                 capture;
    logic                 word_enable;
    logic [60:0]          word_base;
    logic [4:0]           word_size;
    logic [15:0]          word_consumer;
    logic                 word_base_event;
    logic [9:0]           word_init_flow;
    logic [23:0]          word_init_psn;
    logic                 word_init_toggle;
    logic                 word_init_busy;
    logic                 config_valid_q;
    logic                 enable_q;
    logic                 init_seen;
    logic                 init_done_q;
    logic                 base_event_q;
    logic                 init_request_q;
    logic [60:0]          base_q;
    logic [4:0]           size_q;
    logic [15:0]          consumer_q;
    logic [9:0]           init_flow_q;
    logic [23:0]          init_psn_q;

    rxe_sync u_request_sync (
        .clk      (clk),
        .async_in (request),
        .sync_out (request_sync)
    );

    assign {word_init_busy, word_init_toggle, word_init_psn, word_init_flow, word_base_event,
            word_consumer, word_size, word_base, word_enable} = holding;
    assign capture = request_sync && !acknowledge && !ring_in_reset;

    // The core takes no copy while it is in reset, so a copy loaded then waits for the end of the reset.
    // A copy taken just before the reset keeps its acknowledge, so the reset does not make the core take it twice.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            acknowledge <= acknowledge && request_sync;
        end else begin
            acknowledge <= request_sync && !ring_in_reset;
        end
    end

    always_ff @(posedge clk) begin
        if (capture) begin
            base_q <= word_base;
            size_q <= word_size;
            consumer_q <= word_consumer;
            init_flow_q <= word_init_flow;
            init_psn_q <= word_init_psn;
        end
    end

    // A copy that carries a write of CQ_BASE raises the base event, also as the first copy after a reset.
    // A ring reset clears the init toggles on both sides, and the first copy after it is compared against zero.
    // The first copy after a core reset only sets the init toggle, except that a flow init still marked busy is carried out, because the reset lost it.
    // Its done toggle is then set unequal, so busy stays up until the command has really been taken.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            config_valid_q <= 1'b0;
            enable_q <= 1'b0;
            init_seen <= 1'b0;
            init_done_q <= 1'b0;
            base_event_q <= 1'b0;
            init_request_q <= 1'b0;
        end else if (ring_in_reset) begin
            enable_q <= 1'b0;
            init_seen <= 1'b0;
            init_done_q <= 1'b0;
            base_event_q <= 1'b0;
            init_request_q <= 1'b0;
        end else begin
            base_event_q <= capture && word_base_event;
            init_request_q <= capture && (config_valid_q ? (word_init_toggle != init_seen) : word_init_busy);
            if (init_taken) begin
                init_done_q <= init_seen;
            end
            if (capture) begin
                config_valid_q <= 1'b1;
                enable_q <= word_enable;
                init_seen <= word_init_toggle;
                if (!config_valid_q) begin
                    init_done_q <= word_init_busy ? !word_init_toggle : word_init_toggle;
                end
            end
        end
    end

    assign config_valid = config_valid_q;
    assign enabled = enable_q && config_valid_q;
    assign cq_base = base_q;
    assign cq_size = size_q;
    assign cq_consumer = consumer_q;
    assign base_event = base_event_q;
    assign init_request = init_request_q;
    assign init_flow = init_flow_q;
    assign init_psn = init_psn_q;
    assign init_done = init_done_q;

endmodule
