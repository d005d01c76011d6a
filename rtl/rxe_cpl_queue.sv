// Completion queue and writer

module rxe_cpl_queue (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                completion_enable,

    input  logic                marker_push,
    input  logic [63:0]         marker_record,
    input  logic [15:0]         marker_tag,
    input  logic                marker_waiting,
    output logic                marker_ready,
    input  logic [15:0]         bursts_done,

    input  logic [60:0]         cfg_base,
    input  logic [4:0]          cfg_size,
    input  logic [15:0]         cfg_consumer,
    input  logic                base_event,
    input  logic                ring_reset,
    input  logic                cq_write_open,

    output logic                cq_request,
    input  logic                cq_pending,
    input  logic                cq_grant,
    output logic [57:0]         cq_address,
    output logic [63:0]         write_record,
    output logic [2:0]          write_lane,

    output logic                writer_running,
    output logic [15:0]         producer,
    output logic [9:0]          record_count,
    output logic                busy
);

    localparam int RECORDS = 512;
    localparam int TAG_DEPTH = 8;

    // Queue indices, one bit wider than the queue
    logic [9:0]   write_index;
    logic [9:0]   written_index;
    logic [9:0]   fetch_index;
    logic [9:0]   head_index;
    logic [9:0]   release_index;

    assign record_count = write_index - head_index;

    // Register each marker before its RAM write to keep logic off the macro inputs
    logic         store_valid;
    logic [8:0]   store_index;
    logic [63:0]  store_record;

    always_ff @(posedge clk) begin
        if (completion_enable) begin
            if (!rst_n) begin
                store_valid <= 1'b0;
            end else begin
                store_valid <= marker_push;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (completion_enable) begin
            if (marker_push) begin
                store_index <= write_index[8:0];
                store_record <= marker_record;
            end
        end
    end

    // Fetch records ahead of the writer
    // Each RAM is single-port. A fetch waits one cycle when a store goes to the same RAM.
    logic         prefetch_empty;
    logic         prefetch_full;
    logic [63:0]  prefetch_head;
    logic [1:0]   prefetch_count;
    logic         read_pending;
    logic         read_parity;
    logic         unfetched;
    logic         unfetched_next;
    logic         fetch_possible;
    logic         fetch_room;
    logic         fetch;
    logic [63:0]  even_read_data;
    logic [63:0]  odd_read_data;
    logic         even_write;
    logic         odd_write;
    logic         even_fetch;
    logic         odd_fetch;

    assign fetch_possible = unfetched && ({1'b0, prefetch_count} + {2'd0, read_pending} < 3'd2);
    assign fetch_room = ({1'b0, prefetch_count} + {2'd0, read_pending} < 3'd2) && !(store_valid && store_index[0] == fetch_index[0]);
    assign fetch = unfetched && fetch_room;
    assign even_write = store_valid && !store_index[0];
    assign odd_write = store_valid && store_index[0];
    assign even_fetch = fetch && !fetch_index[0];
    assign odd_fetch = fetch && fetch_index[0];

    rxe_ram_256x64 u_even_ram (
        .clk          (clk),
        .enable       (completion_enable && (even_write || even_fetch)),
        .write_enable (even_write),
        .address      (even_write ? store_index[8:1] : fetch_index[8:1]),
        .write_data   (store_record),
        .read_data    (even_read_data)
    );

    rxe_ram_256x64 u_odd_ram (
        .clk          (clk),
        .enable       (completion_enable && (odd_write || odd_fetch)),
        .write_enable (odd_write),
        .address      (odd_write ? store_index[8:1] : fetch_index[8:1]),
        .write_data   (store_record),
        .read_data    (odd_read_data)
    );

    rxe_fifo #(
        .WIDTH (64),
        .DEPTH (2)
    ) u_prefetch (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (completion_enable && read_pending),
        .push_data (read_parity ? odd_read_data : even_read_data),
        .pop       (completion_enable && cq_grant),
        .pop_data  (prefetch_head),
        .empty     (prefetch_empty),
        .full      (prefetch_full),
        .count     (prefetch_count)
    );

    always_ff @(posedge clk) begin
        if (completion_enable) begin
            if (!rst_n) begin
                write_index <= 10'd0;
                written_index <= 10'd0;
                fetch_index <= 10'd0;
                head_index <= 10'd0;
                read_pending <= 1'b0;
                read_parity <= 1'b0;
            end else begin
                if (marker_push) begin
                    write_index <= write_index + 10'd1;
                end
                if (store_valid) begin
                    written_index <= written_index + 10'd1;
                end
                if (fetch) begin
                    fetch_index <= fetch_index + 10'd1;
                end
                if (cq_grant) begin
                    head_index <= head_index + 10'd1;
                end
                read_pending <= fetch;
                read_parity <= fetch_index[0];
            end
        end
    end

    // Keep flags for one and for two or more records in RAM not yet fetched
    // They keep the compare of the indices off the clock-gate enable. The flag for
    // one record then follows from the flags alone, so its loop does not wait for
    // the fetch, which fans out to both RAMs. The fetch only selects the flag for two.
    logic         several;
    logic         several_next;
    logic [9:0]   waiting;

    assign waiting = written_index + {9'd0, store_valid} - fetch_index;
    assign unfetched_next = store_valid || several || (unfetched && !fetch_room);
    assign several_next = fetch ? (waiting >= 10'd3) : (waiting >= 10'd2);

    always_ff @(posedge clk) begin
        if (completion_enable) begin
            if (!rst_n) begin
                unfetched <= 1'b0;
                several <= 1'b0;
            end else begin
                unfetched <= unfetched_next;
                several <= several_next;
            end
        end
    end

    // Pending burst tags
    // Tags never decrease along the queue. One entry per distinct tag, with the index of its last record, is enough.
    logic [15:0]  tag_value [0:TAG_DEPTH-1];
    logic [9:0]   tag_last  [0:TAG_DEPTH-1];
    logic [2:0]   tag_write;
    logic [2:0]   tag_read;
    logic [3:0]   tag_count;
    logic [2:0]   tag_tail;
    logic         tag_merge;
    logic         tag_satisfied;
    logic         tag_release;

    assign tag_tail = tag_write - 3'd1;
    assign tag_merge = (tag_count != 4'd0) && (tag_value[tag_tail] == marker_tag);
    assign marker_ready = (record_count != 10'(RECORDS)) && (tag_merge || tag_count != 4'(TAG_DEPTH));
    assign tag_satisfied = ((bursts_done - tag_value[tag_read]) < 16'h8000);

    // A merge into the only entry holds its release for one cycle to avoid leaving the new record behind.
    assign tag_release = (tag_count != 4'd0) && tag_satisfied && !(marker_push && tag_merge && tag_count == 4'd1);

    always_ff @(posedge clk) begin
        if (completion_enable) begin
            if (marker_push) begin
                if (tag_merge) begin
                    tag_last[tag_tail] <= write_index;
                end else begin
                    tag_value[tag_write] <= marker_tag;
                    tag_last[tag_write] <= write_index;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (completion_enable) begin
            if (!rst_n) begin
                tag_write <= 3'd0;
                tag_read <= 3'd0;
                tag_count <= 4'd0;
                release_index <= 10'd0;
            end else begin
                if (marker_push && !tag_merge) begin
                    tag_write <= tag_write + 3'd1;
                end
                if (tag_release) begin
                    tag_read <= tag_read + 3'd1;
                    release_index <= tag_last[tag_read] + 10'd1;
                end
                tag_count <= tag_count + {3'd0, marker_push && !tag_merge} - {3'd0, tag_release};
            end
        end
    end

    // Writer state
    logic         running;
    logic         apply_pending;
    logic [4:0]   active_size;
    logic [60:0]  active_base;
    logic [60:0]  slot_address;
    logic [15:0]  producer_q;
    logic [15:0]  next_producer;
    logic [63:0]  write_record_q;
    logic [2:0]   write_lane_q;
    logic [15:0]  size_mask;
    logic         ring_room;
    logic         head_eligible;
    logic         stopping;

    assign size_mask = 16'hffff >> (5'd16 - active_size);
    assign ring_room = (next_producer != (cfg_consumer & size_mask));
    assign head_eligible = !prefetch_empty && (head_index != release_index);
    assign stopping = base_event || ring_reset;

    // Drop the request in a cycle that stops the writer
    // The arbiter can grant its registered copy in the next cycle, when the writer
    // has stopped and a base write has already moved the ring.
    assign cq_request = running && !stopping && head_eligible && ring_room;

    // Restart on a base write once no completion write is open
    // The request stays low while the writer waits, so no grant can come in this
    // cycle or the next, and cq_write_open covers the record granted before the stop.
    logic         apply_now;

    assign apply_now = apply_pending && !cq_write_open && !stopping;

    always_ff @(posedge clk) begin
        if (completion_enable) begin
            if (!rst_n) begin
                running <= 1'b0;
                apply_pending <= 1'b0;
                producer_q <= 16'd0;
                next_producer <= 16'd1;
                active_size <= 5'd10;
            end else begin
                if (ring_reset) begin
                    running <= 1'b0;
                    apply_pending <= 1'b0;
                end else if (base_event) begin
                    running <= 1'b0;
                    apply_pending <= 1'b1;
                end else if (apply_now) begin
                    running <= 1'b1;
                    apply_pending <= 1'b0;
                end
                // Keep the next index in a register to shorten the room check
                if (apply_now) begin
                    producer_q <= 16'd0;
                    next_producer <= 16'd1;
                    active_size <= cfg_size;
                end else if (cq_grant) begin
                    producer_q <= next_producer;
                    next_producer <= (next_producer + 16'd1) & size_mask;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (completion_enable) begin
            if (apply_now) begin
                active_base <= cfg_base;
                slot_address <= cfg_base;
            end else if (cq_grant) begin
                slot_address <= (next_producer == 16'd0) ? active_base : slot_address + 61'd1;
            end
        end
    end

    // Latch the record for the write data path
    always_ff @(posedge clk) begin
        if (completion_enable) begin
            if (cq_grant) begin
                write_record_q <= prefetch_head;
                write_lane_q <= slot_address[2:0];
            end
        end
    end

    assign cq_address = slot_address[60:3];
    assign write_record = write_record_q;
    assign write_lane = write_lane_q;
    assign writer_running = running;
    assign producer = producer_q;

    // Register the busy flag from the present state
    // The flag can stay up while a marker or a request waits in the arbiter, which
    // holds the group enable up anyway. The arbiter's registered request stands in
    // for its grant, so the handshakes and the index sums stay off it.
    logic         busy_next;
    logic         busy_q;

    assign busy_next = marker_waiting || store_valid || fetch_possible || (unfetched && cq_pending)
                       || (tag_count != 4'd0) || apply_pending || base_event;

    always_ff @(posedge clk) begin
        if (completion_enable) begin
            if (!rst_n) begin
                busy_q <= 1'b0;
            end else begin
                busy_q <= busy_next;
            end
        end
    end

    assign busy = busy_q;

endmodule
