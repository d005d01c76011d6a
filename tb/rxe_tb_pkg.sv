// Kagu-RXE testbench scoreboard

package rxe_tb_pkg;

    localparam int MAX_COMMANDS = 16384;
    localparam int MAX_COMPLETIONS = 4096;
    localparam int MAX_ERRORS = 20;

    localparam logic [7:0] RING_NODE = 8'h10;

    localparam logic [3:0] VERDICT_PLACED = 4'd0;
    localparam logic [3:0] VERDICT_DUPLICATE = 4'd1;

    localparam int HEADER_TO_AW_LIMIT = 11;
    localparam int HEADER_TO_DROP_LIMIT = 11;
    localparam longint STOP_OPEN = 64'h7FFF_FFFF_FFFF_FFFF;

    // Set by the probe bench, which watches each bank's discard decision
    bit decision_probe = 0;

    typedef struct {
        logic [127:0] header;
        logic [63:0]  record;
        logic [3:0]   verdict;
        logic [7:0]   copy;
        logic [15:0]  gap;
        logic [1:0]   mark;
    } packet_t;

    // Rate window kinds
    localparam int RATE_HEADERS = 0;
    localparam int RATE_BEATS = 1;
    localparam int RATE_PAYLOAD = 2;

    typedef struct {
        string label;
        int    kind;
        int    limit;
    } rate_t;

    typedef struct {
        int          packet;
        int          beat;
        logic [63:0] strobe;
        bit          requested;
        bit          written;
        bit          done;
        bit          forbidden;
    } line_t;

    typedef struct {
        bit          completion;
        int          packet;
        logic [57:0] first_line;
        int          beats;
        int          received;
        longint      aw_cycle;
        longint      aw_unstalled;
        bit          error;
        logic [63:0] address;
    } burst_t;

    typedef struct {
        logic [63:0] base;
        int          size_log;
        int          producer;
        int          consumer;
        int          host_read;
        int          acked;
    } ring_t;

    // Decode header fields
    function automatic logic [9:0] flow_of(logic [127:0] header);
        return header[11:2];
    endfunction

    function automatic logic [23:0] psn_of(logic [127:0] header);
        return header[35:12];
    endfunction

    function automatic logic [15:0] message_of(logic [127:0] header);
        return header[51:36];
    endfunction

    function automatic int length_of(logic [127:0] header);
        return int'(header[64:52]);
    endfunction

    function automatic logic [57:0] line_of(logic [127:0] header);
        return header[122:65];
    endfunction

    function automatic int beats_of(logic [127:0] header);
        return (length_of(header) + 63) / 64;
    endfunction

    function automatic int bank_of(logic [9:0] flow);
        return int'({30'd0, flow[1:0] ^ flow[3:2] ^ flow[5:4] ^ flow[7:6] ^ flow[9:8]});
    endfunction

    function automatic logic [25:0] message_key(logic [9:0] flow, logic [15:0] message);
        return {message, flow};
    endfunction

    // Make one beat of payload, different for every copy
    function automatic logic [511:0] beat_data(logic [9:0] flow, logic [23:0] psn, logic [7:0] copy, int beat);
        logic [31:0] state;
        logic [511:0] data;
        state = 32'h9E37_79B9 ^ ({22'd0, flow} * 32'h0100_0193) ^ ({8'd0, psn} * 32'h2545_F491);
        state = state ^ ({24'd0, copy} * 32'h85EB_CA6B) ^ (32'(beat) * 32'hC2B2_AE35);
        for (int word = 0; word < 16; word++) begin
            state = state ^ (state << 13);
            state = state ^ (state >> 17);
            state = state ^ (state << 5);
            data[word * 32 +: 32] = state + 32'(word) * 32'h27D4_EB2F;
        end
        return data;
    endfunction

    function automatic logic [63:0] last_strobe(int length);
        int bytes;
        bytes = length % 64;
        if (bytes == 0) begin
            return '1;
        end
        return (64'd1 << bytes) - 64'd1;
    endfunction

    function automatic logic [511:0] strobe_mask(logic [63:0] strobe);
        logic [511:0] mask;
        for (int index = 0; index < 64; index++) begin
            mask[index * 8 +: 8] = {8{strobe[index]}};
        end
        return mask;
    endfunction

    class board_t;
        longint      cycle;
        int          errors;

        // Packets by command index
        packet_t     packets[int];
        bit          accepted[int];
        longint      push_cycle[int];
        longint      accept_cycle[int];
        longint      aw_cycle[int];
        int          requested_beats[int];
        bit          latency_packet[int];
        int          rx_queue[$];
        int          rx_current;
        bit          rx_current_accepted;
        int          accepts;
        int          last_pushed;

        // Expected ack records per bank, with the accept cycle of each timed drop
        logic [63:0] ack_queue[4][$];
        longint      ack_timed[4][$];
        int          ack_packet[4][$];
        longint      ack_offered;

        // Payload lines and messages
        line_t       lines[logic [57:0]];
        int          lines_pending;
        int          bank_order[4][$];
        int          message_lines[logic [25:0]];
        int          message_done[logic [25:0]];
        longint      message_last_b[logic [25:0]];

        // Completion records per flow, in message order
        logic [63:0] completion_queue[int][$];
        int          completion_cause[int][$];
        int          completions_written;

        // Bursts in AW order
        burst_t      bursts[$];
        int          w_burst;
        burst_t      b_queue[$];

        // Host ring as software sees it
        ring_t       ring;
        bit          ring_valid;
        bit          switch_pending;
        ring_t       next_ring;
        bit          writer_stopped;
        longint      stop_deadline;
        bit          auto_consume;

        // AXI and ack knobs
        int          aw_percent;
        int          w_percent;
        int          ack_percent;
        int          bubble_percent;
        int          b_min;
        int          b_max;
        bit          stall;
        bit          wait_valid;
        bit          error_next;
        bit          always_ready;

        // Measurement
        bit          measuring;
        longint      measure_start;
        longint      measure_bytes;
        bit          latency_armed;
        int          latency_worst;
        int          latency_samples;
        int          drop_latency_worst;
        int          drop_latency_samples;

        // Rate windows, armed and open
        rate_t       rate_armed[$];
        rate_t       rate_now;
        bit          rate_open;
        longint      rate_start;
        int          rate_headers;
        longint      rate_beats;
        longint      rate_bytes;
        int          rate_idle;

        // Ring move checks
        bit          move_closed;
        bit          next_started;
        int          ring_written;
        longint      move_cycle;
        longint      last_record_b;

        // Packets owed a discard decision per bank, and the decisions seen
        int          decide_queue[4][$];
        bit          decide_contended[int];
        int          decision_cycles[int];
        int          decision_worst;
        int          decision_samples;
        int          decision_reack_worst;
        int          contended_worst;
        int          contended_samples;
        int          mid_burst_beat;
        bit          mid_burst_seen;

        function new();
            cycle = 0;
            errors = 0;
            rx_current = -1;
            rx_current_accepted = 0;
            accepts = 0;
            last_pushed = -1;
            lines_pending = 0;
            completions_written = 0;
            w_burst = 0;
            ring_valid = 0;
            switch_pending = 0;
            writer_stopped = 1;
            stop_deadline = -1;
            auto_consume = 1;
            aw_percent = 100;
            w_percent = 100;
            ack_percent = 100;
            bubble_percent = 0;
            b_min = 0;
            b_max = 0;
            stall = 0;
            wait_valid = 0;
            error_next = 0;
            always_ready = 0;
            measuring = 0;
            measure_start = 0;
            measure_bytes = 0;
            latency_armed = 0;
            latency_worst = 0;
            latency_samples = 0;
            drop_latency_worst = 0;
            drop_latency_samples = 0;
            decision_worst = 0;
            decision_samples = 0;
            decision_reack_worst = 0;
            contended_worst = 0;
            contended_samples = 0;
            rate_open = 0;
            rate_start = 0;
            rate_headers = 0;
            rate_beats = 0;
            rate_bytes = 0;
            rate_idle = 0;
            move_closed = 0;
            next_started = 0;
            ring_written = 0;
            move_cycle = 0;
            last_record_b = 0;
            ack_offered = 0;
            mid_burst_beat = -1;
            mid_burst_seen = 0;
            ring = '{base: 0, size_log: 10, producer: 0, consumer: 0, host_read: 0, acked: 0};
            next_ring = ring;
        endfunction

        function void fail(string text);
            errors++;
            if (errors <= MAX_ERRORS) begin
                $display("BENCH FAIL cycle %0d: %s", cycle, text);
            end
        endfunction

        // Load an expected completion
        function void load_completion(int cause, logic [63:0] record);
            int flow;
            flow = int'(record[9:0]);
            completion_queue[flow].push_back(record);
            completion_cause[flow].push_back(cause);
        endfunction

        // Queue a packet for rx
        function void add_packet(int index, packet_t packet, longint now);
            packets[index] = packet;
            accepted[index] = 0;
            push_cycle[index] = now;
            requested_beats[index] = 0;
            rx_queue.push_back(index);
            last_pushed = index;
        endfunction

        // Expect the outputs of an accepted packet
        function void on_accept(int index, longint now);
            packet_t packet;
            int bank;
            logic [25:0] key;
            packet = packets[index];
            bank = bank_of(flow_of(packet.header));
            accepted[index] = 1;
            accept_cycle[index] = now;
            accepts++;
            rx_current_accepted = 1;
            if (packet.mark[1]) begin
                close_rate(now);
            end
            if (packet.mark[0]) begin
                open_rate(now);
            end
            if (rate_open) begin
                rate_headers++;
            end
            if (latency_armed) begin
                latency_packet[index] = 1;
                latency_armed = 0;
            end
            if (decision_probe) begin
                decide_queue[bank].push_back(index);
                decide_contended[index] = acks_owed() != 0 || lines_pending != 0 || bursts.size() != 0;
            end
            // Time a duplicate's drop only when no ack, payload line or burst is owed ahead of it
            if (packet.record[0]) begin
                bit uncontended;
                uncontended = acks_owed() == 0 && lines_pending == 0 && bursts.size() == 0;
                ack_timed[bank].push_back(packet.record[3] && uncontended ? now : -1);
                ack_queue[bank].push_back(packet.record);
                ack_packet[bank].push_back(index);
            end
            if (packet.verdict == VERDICT_PLACED) begin
                key = message_key(flow_of(packet.header), message_of(packet.header));
                for (int beat = 0; beat < beats_of(packet.header); beat++) begin
                    line_t line;
                    logic [57:0] address;
                    address = line_of(packet.header) + 58'(beat);
                    if (lines.exists(address) && !lines[address].forbidden) begin
                        fail($sformatf("generator gave line %h to two packets", address));
                    end
                    line.packet = index;
                    line.beat = beat;
                    line.strobe = (beat == beats_of(packet.header) - 1) ? last_strobe(length_of(packet.header)) : '1;
                    line.requested = 0;
                    line.written = 0;
                    line.done = 0;
                    line.forbidden = 0;
                    lines[address] = line;
                    lines_pending++;
                end
                bank_order[bank].push_back(index);
                if (!message_lines.exists(key)) begin
                    message_lines[key] = 0;
                    message_done[key] = 0;
                    message_last_b[key] = 0;
                end
                message_lines[key] += beats_of(packet.header);
            end
        endfunction

        // Check an ack beat, first offered in cycle ack_offered
        function void on_ack(logic [255:0] data);
            for (int bank = 0; bank < 4; bank++) begin
                logic [63:0] record;
                record = data[bank * 64 +: 64];
                if (!record[0]) begin
                    continue;
                end
                if (ack_queue[bank].size() == 0) begin
                    fail($sformatf("unexpected ack record %h in slot %0d (flow %0d PSN %h)", record, bank, record[13:4], record[37:14]));
                    continue;
                end
                if (record !== ack_queue[bank][0]) begin
                    fail($sformatf("ack slot %0d: got %h (flow %0d PSN %h head %h nack %0d dup %0d), expected %h (flow %0d PSN %h head %h nack %0d dup %0d)",
                                   bank, record, record[13:4], record[37:14], record[61:38], record[2], record[3],
                                   ack_queue[bank][0], ack_queue[bank][0][13:4], ack_queue[bank][0][37:14],
                                   ack_queue[bank][0][61:38], ack_queue[bank][0][2], ack_queue[bank][0][3]));
                end
                if (ack_timed[bank][0] >= 0) begin
                    int latency;
                    latency = int'(ack_offered - ack_timed[bank][0]);
                    drop_latency_samples++;
                    $display("drop latency flow %0d: header accepted at cycle %0d, duplicate's ack at cycle %0d, %0d cycles",
                             record[13:4], ack_timed[bank][0], ack_offered, latency);
                    if (latency > drop_latency_worst) begin
                        drop_latency_worst = latency;
                    end
                end
                if (decision_cycles.exists(ack_packet[bank][0])) begin
                    int index;
                    int reack;
                    string note;
                    index = ack_packet[bank][0];
                    reack = int'(ack_offered - accept_cycle[index]);
                    note = decide_contended[index] ? ", behind owed work" : "";
                    $display("duplicate flow %0d PSN %h: discard decision %0d cycles, re-ack %0d cycles after the header was accepted%s",
                             record[13:4], record[37:14], decision_cycles[index], reack, note);
                    if (!decide_contended[index] && reack > decision_reack_worst) begin
                        decision_reack_worst = reack;
                    end
                    decision_cycles.delete(index);
                end
                void'(ack_queue[bank].pop_front());
                void'(ack_timed[bank].pop_front());
                void'(ack_packet[bank].pop_front());
            end
        endfunction

        // Match a bank's decision with the oldest packet owed one, by flow, PSN and verdict
        function void on_decide(int bank, longint now, logic place, logic duplicate, logic beyond, logic refused,
                                logic [9:0] flow, logic [23:0] psn);
            int index;
            packet_t packet;
            logic [3:0] expected;
            int latency;
            if (decide_queue[bank].size() == 0) begin
                fail($sformatf("bank %0d decided on flow %0d PSN %h, which no accepted packet matches", bank, flow, psn));
                return;
            end
            index = decide_queue[bank].pop_front();
            packet = packets[index];
            if (flow !== flow_of(packet.header) || psn !== psn_of(packet.header)) begin
                fail($sformatf("bank %0d decided on flow %0d PSN %h, expected flow %0d PSN %h", bank, flow, psn,
                               flow_of(packet.header), psn_of(packet.header)));
                return;
            end
            expected = 4'd1 << packet.verdict;
            if ({refused, beyond, duplicate, place} !== expected) begin
                fail($sformatf("bank %0d flow %0d PSN %h: place %b duplicate %b beyond %b refused %b, expected verdict %0d",
                               bank, flow, psn, place, duplicate, beyond, refused, packet.verdict));
            end
            if (packet.verdict != VERDICT_DUPLICATE) begin
                return;
            end

            // Time the duplicate's drop from its header's acceptance
            // The limit holds without contention, so a header accepted while acks, lines or bursts were owed is
            // only reported, because it may wait at the port for its bank's credits.
            latency = int'(now - accept_cycle[index]);
            decision_cycles[index] = latency;
            if (decide_contended[index]) begin
                contended_samples++;
                if (latency > contended_worst) begin
                    contended_worst = latency;
                end
                return;
            end
            decision_samples++;
            if (latency > decision_worst) begin
                decision_worst = latency;
            end
            if (latency > HEADER_TO_DROP_LIMIT) begin
                fail($sformatf("header to drop took %0d cycles for flow %0d PSN %h, limit %0d", latency, flow, psn,
                               HEADER_TO_DROP_LIMIT));
            end
        endfunction

        function bit in_ring(ring_t target, logic [63:0] address);
            logic [63:0] top;
            top = target.base + (64'd8 << target.size_log);
            return address >= target.base && address < top;
        endfunction

        // Match a record's AW by line, because its aligned address names the line that holds the slot.
        function bit line_in_ring(ring_t target, logic [63:0] address);
            logic [63:0] top;
            top = target.base + (64'd8 << target.size_log);
            return address + 64 > target.base && address < top;
        endfunction

        // Check an AW and return its B error flag
        function bit on_aw(logic [63:0] address, logic [7:0] length, longint now, longint first_valid, longint unstalled);
            burst_t burst;
            burst.address = address;
            burst.beats = int'(length) + 1;
            burst.received = 0;
            burst.aw_cycle = now;
            burst.aw_unstalled = unstalled;
            burst.error = 0;
            burst.first_line = address[63:6];
            burst.packet = -1;
            burst.completion = 0;
            if (address[5:0] != 0) begin
                fail($sformatf("AW address %h not 64-byte aligned", address));
            end
            if (length > 63) begin
                fail($sformatf("AW length %0d beyond 64 beats", length + 1));
            end
            if (int'(address[11:0]) + 64 * burst.beats > 4096) begin
                fail($sformatf("AW burst at %h of %0d beats crosses 4 KB", address, burst.beats));
            end

            if ((ring_valid && line_in_ring(ring, address)) || (switch_pending && line_in_ring(next_ring, address))) begin
                burst.completion = 1;
                completion_aw(address, length);
            end else begin
                payload_aw(burst, now, first_valid);
                if (error_next) begin
                    burst.error = 1;
                    error_next = 0;
                end
            end
            bursts.push_back(burst);
            return burst.error;
        endfunction

        function void payload_aw(ref burst_t burst, input longint now, input longint first_valid);
            line_t line;
            int index;
            int bank;
            packet_t packet;
            if (!lines.exists(burst.first_line)) begin
                fail($sformatf("AW to %h, which no placed packet owns", burst.address));
                return;
            end
            line = lines[burst.first_line];
            index = line.packet;
            packet = packets[index];
            burst.packet = index;
            bank = bank_of(flow_of(packet.header));
            if (line.forbidden) begin
                fail($sformatf("AW to %h of a packet cut by a reset", burst.address));
                return;
            end
            if (line.beat != requested_beats[index]) begin
                fail($sformatf("AW to %h starts at beat %0d of flow %0d PSN %h, expected beat %0d",
                               burst.address, line.beat, flow_of(packet.header), psn_of(packet.header), requested_beats[index]));
            end
            if (line.beat != 0 && burst.address[11:0] != 0) begin
                fail($sformatf("packet split at %h, not at a 4 KB boundary", burst.address));
            end
            if (line.beat == 0) begin
                if (bank_order[bank].size() == 0 || bank_order[bank][0] != index) begin
                    fail($sformatf("bank %0d burst of flow %0d PSN %h out of packet order", bank, flow_of(packet.header), psn_of(packet.header)));
                end
                aw_cycle[index] = first_valid;
                if (latency_packet.exists(index)) begin
                    int latency;
                    latency = int'(first_valid - accept_cycle[index]);
                    latency_samples++;
                    $display("latency flow %0d: header accepted at cycle %0d, AW at cycle %0d, %0d cycles",
                             flow_of(packet.header), accept_cycle[index], first_valid, latency);
                    if (latency > latency_worst) begin
                        latency_worst = latency;
                    end
                    if (latency > HEADER_TO_AW_LIMIT) begin
                        fail($sformatf("header to AW took %0d cycles, limit %0d", latency, HEADER_TO_AW_LIMIT));
                    end
                end
            end
            for (int beat = 0; beat < burst.beats; beat++) begin
                logic [57:0] address;
                address = burst.first_line + 58'(beat);
                if (!lines.exists(address) || lines[address].packet != index || lines[address].beat != line.beat + beat) begin
                    fail($sformatf("burst at %h runs past its packet at beat %0d", burst.address, beat));
                    break;
                end
                if (lines[address].requested) begin
                    fail($sformatf("line %h requested twice", address));
                end
                lines[address].requested = 1;
            end
            requested_beats[index] = line.beat + burst.beats;
            if (requested_beats[index] < beats_of(packet.header) && 6'(burst.first_line[5:0] + 6'(burst.beats)) != 6'd0) begin
                fail($sformatf("packet of flow %0d split before a 4 KB boundary", flow_of(packet.header)));
            end
            if (requested_beats[index] >= beats_of(packet.header) && bank_order[bank].size() > 0 && bank_order[bank][0] == index) begin
                void'(bank_order[bank].pop_front());
            end
        endfunction

        // Check a completion AW
        function void completion_aw(logic [63:0] address, logic [7:0] length);
            bit to_next;
            if (length != 0) begin
                fail($sformatf("completion burst of %0d beats", length + 1));
            end

            // Refuse old-ring records after a move that found the writer idle
            to_next = switch_pending && line_in_ring(next_ring, address);
            if (move_closed && !to_next && ring_valid && line_in_ring(ring, address)) begin
                fail($sformatf("completion record to %h in the old ring %0d cycles after the CQ_BASE write, which found the writer with no record in progress",
                               address, cycle - move_cycle));
            end
            if (to_next && !next_started) begin
                next_started = 1;
                start_ring(address);
            end
        endfunction

        // Check the new ring's start against open writes
        function void start_ring(logic [63:0] address);
            int open;
            open = 0;
            foreach (bursts[position]) begin
                if (bursts[position].completion) begin
                    open++;
                end
            end
            if (open > 0) begin
                fail($sformatf("first record of the new ring at %h while %0d completion writes to the old ring have no B", address, open));
            end else if (last_record_b > 0) begin
                $display("new ring's first record at %h at cycle %0d, %0d cycles after the last completion B", address, cycle, cycle - last_record_b);
            end
            move_closed = 0;
        endfunction

        // Compare the old ring's indices with its unread records
        function void leave_ring();
            int size;
            int unread;
            int indexed;
            size = 1 << ring.size_log;
            unread = ring_written - ring.host_read;
            indexed = (ring.producer - ring.host_read % size + size) % size;
            $display("old ring at %h holds %0d records by its indices (producer %0d, consumer %0d), %0d written and not read",
                     ring.base, indexed, ring.producer, ring.host_read % size, unread);
            if (indexed != unread) begin
                fail($sformatf("old ring at %h reads %0d records by its indices, but %0d were written and not read", ring.base, indexed, unread));
            end
        endfunction

        // Check a record's slot against the host ring
        function void completion_slot(logic [63:0] address, longint aw_unstalled);
            int slot;
            if (switch_pending && in_ring(next_ring, address)) begin
                if (ring_valid) begin
                    leave_ring();
                end
                ring = next_ring;
                ring_valid = 1;
                switch_pending = 0;
                writer_stopped = 0;
                ring_written = 0;
            end
            if (ring_valid && in_ring(ring, address)) begin
                if (writer_stopped && aw_unstalled > stop_deadline) begin
                    fail($sformatf("completion write to %h with its AW from cycle %0d, after the writer had to stop at cycle %0d",
                                   address, aw_unstalled, stop_deadline));
                end else if (writer_stopped) begin
                    $display("completion write to %h after a reset, with its AW from cycle %0d", address, aw_unstalled);
                end
                slot = int'((address - ring.base) >> 3);
                if (slot != ring.producer) begin
                    fail($sformatf("completion written to slot %0d, producer is %0d", slot, ring.producer));
                end
                if ((ring.producer + 1) % (1 << ring.size_log) == ring.consumer) begin
                    fail($sformatf("completion written to slot %0d with consumer at %0d: ring overrun", slot, ring.consumer));
                end
                ring.producer = (ring.producer + 1) % (1 << ring.size_log);
                ring_written++;
            end else begin
                fail($sformatf("completion write to %h outside the current ring", address));
            end
        endfunction

        // Check a W beat
        function void on_w(logic [511:0] data, logic [63:0] strobe, logic last, longint now);
            burst_t burst;
            if (w_burst >= bursts.size()) begin
                fail("W beat without an open AW");
                return;
            end
            burst = bursts[w_burst];
            if (last !== (burst.received == burst.beats - 1)) begin
                fail($sformatf("WLAST %0d on beat %0d of a %0d-beat burst", last, burst.received, burst.beats));
            end
            if (mid_burst_beat >= 0 && !burst.completion && burst.received == mid_burst_beat && burst.beats > mid_burst_beat + 1) begin
                mid_burst_seen = 1;
            end
            if (rate_open && !burst.completion) begin
                rate_beats++;
                rate_bytes += $countones(strobe);
            end
            if (burst.completion) begin
                completion_w(data, strobe, burst);
            end else if (burst.packet >= 0) begin
                payload_w(data, strobe, burst);
            end
            bursts[w_burst].received++;
            if (bursts[w_burst].received == burst.beats) begin
                b_queue.push_back(bursts[w_burst]);
                w_burst++;
            end
        endfunction

        function void payload_w(logic [511:0] data, logic [63:0] strobe, burst_t burst);
            logic [57:0] address;
            line_t line;
            packet_t packet;
            logic [511:0] expected;
            logic [511:0] mask;
            address = burst.first_line + 58'(burst.received);
            if (!lines.exists(address)) begin
                return;
            end
            line = lines[address];
            packet = packets[line.packet];
            if (line.written) begin
                fail($sformatf("line %h written twice", address));
            end
            if (line.forbidden) begin
                fail($sformatf("line %h written after the reset that cut its packet", address));
            end
            if (strobe !== line.strobe) begin
                fail($sformatf("line %h strobes %h, expected %h", address, strobe, line.strobe));
            end
            expected = beat_data(flow_of(packet.header), psn_of(packet.header), packet.copy, line.beat);
            mask = strobe_mask(line.strobe);
            if ((data & mask) !== (expected & mask)) begin
                fail($sformatf("payload mismatch at %h: flow %0d PSN %h beat %0d copy %0d", {address, 6'd0},
                               flow_of(packet.header), psn_of(packet.header), line.beat, packet.copy));
            end
            lines[address].written = 1;
            if (measuring) begin
                measure_bytes += $countones(strobe);
            end
        endfunction

        function void completion_w(logic [511:0] data, logic [63:0] strobe, burst_t burst);
            int lane;
            logic [63:0] record;
            int flow;
            logic [25:0] key;
            lane = 0;
            for (int index = 0; index < 8; index++) begin
                if (strobe[index * 8 +: 8] != 0) begin
                    lane = index;
                end
            end
            if (burst.address[5:0] != 0 || strobe !== (64'hFF << (8 * lane))) begin
                fail($sformatf("completion at %h with strobes %h, not one 8-byte record", burst.address, strobe));
            end
            completion_slot({burst.address[63:6], 3'(lane), 3'd0}, burst.aw_unstalled);
            record = data[lane * 64 +: 64];
            flow = int'(record[9:0]);
            key = message_key(record[9:0], record[25:10]);

            // Match the flow's next record or a leftover
            if (completion_queue.exists(flow) && completion_queue[flow].size() > 0 && completion_queue[flow][0] === record) begin
                if (!accepted.exists(completion_cause[flow][0]) || !accepted[completion_cause[flow][0]]) begin
                    fail($sformatf("completion of flow %0d message %0d before the packet that completes it", flow, record[25:10]));
                end
                void'(completion_queue[flow].pop_front());
                void'(completion_cause[flow].pop_front());
            end else begin
                fail($sformatf("unexpected completion %h (flow %0d message %0d packets %0d bytes %0d), next for the flow is %h",
                               record, flow, record[25:10], record[39:26], record[63:40],
                               (completion_queue.exists(flow) && completion_queue[flow].size() > 0) ? completion_queue[flow][0] : 64'hX));
            end

            // Check payload B responses before the record's AW
            if (!message_lines.exists(key)) begin
                fail($sformatf("completion of flow %0d message %0d with no placed payload", flow, record[25:10]));
            end else if (message_done[key] != message_lines[key] || message_last_b[key] >= burst.aw_cycle) begin
                fail($sformatf("completion of flow %0d message %0d at cycle %0d before its payload B responses (%0d of %0d lines, last B at %0d)",
                               flow, record[25:10], burst.aw_cycle, message_done[key], message_lines[key], message_last_b[key]));
            end
            completions_written++;
        endfunction

        // Retire a burst at its B
        function void on_b(logic [1:0] response, longint now);
            burst_t burst;
            if (b_queue.size() == 0) begin
                fail("B response with no finished burst");
                return;
            end
            burst = b_queue.pop_front();
            void'(bursts.pop_front());
            w_burst--;
            if (burst.completion) begin
                last_record_b = now;
                if (ring_valid && line_in_ring(ring, burst.address)) begin
                    ring.acked++;
                    if (auto_consume) begin
                        ring.host_read = ring.acked;
                    end
                end
                return;
            end
            if (burst.packet < 0) begin
                return;
            end
            for (int beat = 0; beat < burst.beats; beat++) begin
                logic [57:0] address;
                logic [25:0] key;
                packet_t packet;
                address = burst.first_line + 58'(beat);
                if (!lines.exists(address) || lines[address].done) begin
                    continue;
                end
                packet = packets[lines[address].packet];
                key = message_key(flow_of(packet.header), message_of(packet.header));
                lines[address].done = 1;
                lines_pending--;
                message_done[key]++;
                message_last_b[key] = now;
            end
        endfunction

        // Expect a new ring
        function void set_ring(logic [63:0] base, int size_log);
            bit open;
            next_ring = '{base: {base[63:3], 3'd0}, size_log: size_log, producer: 0, consumer: 0, host_read: 0, acked: 0};
            switch_pending = 1;
            next_started = 0;

            // Note a move of a full ring with no record in progress
            open = 0;
            foreach (bursts[position]) begin
                if (bursts[position].completion) begin
                    open = 1;
                end
            end
            if (ring_valid && !writer_stopped && !open && (ring.producer + 1) % (1 << ring.size_log) == ring.consumer) begin
                move_closed = 1;
                move_cycle = cycle;
                $display("CQ_BASE written at cycle %0d with the ring at %h full (producer %0d, consumer %0d) and no record in progress",
                         cycle, ring.base, ring.producer, ring.consumer);
            end
        endfunction

        // Open and close a rate window
        function void open_rate(longint now);
            if (rate_armed.size() == 0) begin
                fail("rate window marked with no rate armed");
                return;
            end
            rate_now = rate_armed.pop_front();
            rate_open = 1;
            rate_start = now;
            rate_headers = 0;
            rate_beats = 0;
            rate_bytes = 0;
            rate_idle = 0;
            $display("rate window %s opens at cycle %0d", rate_now.label, now);
        endfunction

        function void close_rate(longint now);
            longint span;
            real headers;
            real beats;
            real gbps;
            real figure;
            real limit;
            string text;
            if (!rate_open) begin
                fail("rate window closed without being opened");
                return;
            end
            rate_open = 0;
            span = now - rate_start;
            if (span <= 0) begin
                fail($sformatf("rate window %s is empty", rate_now.label));
                return;
            end
            headers = real'(rate_headers) / real'(span);
            beats = real'(rate_beats) / real'(span);
            gbps = real'(rate_bytes) * 8.0 / real'(span) * 1.0625;
            limit = real'(rate_now.limit) / 1000.0;
            if (rate_now.kind == RATE_HEADERS) begin
                figure = headers;
            end else if (rate_now.kind == RATE_BEATS) begin
                figure = beats;
            end else begin
                figure = gbps;
            end
            text = (rate_now.kind == RATE_PAYLOAD) ? $sformatf("%.1f", figure) : $sformatf("%.3f", figure);
            $display("rate window %s: %0d headers at rx, %0d W beats and %0d payload bytes in %0d cycles (%.3f headers and %.3f beats a cycle, %.1f Gbit/s)",
                     rate_now.label, rate_headers, rate_beats, rate_bytes, span, headers, beats, gbps);
            $display("RATE %s %s", rate_now.label, text);
            if (rate_idle > 0) begin
                fail($sformatf("rx_tvalid low in %0d cycles of the %s window", rate_idle, rate_now.label));
            end
            if (figure < limit - 1.0e-9) begin
                fail($sformatf("%s %s, below the limit of %s", rate_now.label, text,
                               (rate_now.kind == RATE_PAYLOAD) ? $sformatf("%.1f", limit) : $sformatf("%.3f", limit)));
            end
        endfunction

        // Compute the host's consumer index
        function int consumer_target();
            return ring.host_read % (1 << ring.size_log);
        endfunction

        // Reset the interface peers with the core
        function void core_reset(bit orderly, int reset_index);
            int pending_acks;
            pending_acks = 0;
            for (int bank = 0; bank < 4; bank++) begin
                pending_acks += ack_queue[bank].size();
                ack_queue[bank].delete();
                ack_timed[bank].delete();
                ack_packet[bank].delete();
                if (orderly && bank_order[bank].size() > 0) begin
                    fail($sformatf("bank %0d has unwritten packets at an orderly reset", bank));
                end
                bank_order[bank].delete();
            end
            if (orderly && pending_acks > 0) begin
                fail($sformatf("%0d ack records not delivered before an orderly reset", pending_acks));
            end

            // Drop packets that rx never took
            if (rx_current >= 0 && !rx_current_accepted) begin
                rx_queue.push_front(rx_current);
            end
            rx_current = -1;
            rx_current_accepted = 0;
            foreach (rx_queue[position]) begin
                accepted[rx_queue[position]] = 0;
            end
            rx_queue.delete();

            // Forbid lines not yet written
            foreach (lines[address]) begin
                if (!lines[address].done) begin
                    if (orderly) begin
                        fail($sformatf("line %h has no B response at an orderly reset", {address, 6'd0}));
                    end
                    if (!lines[address].written) begin
                        lines[address].forbidden = 1;
                    end
                    lines[address].done = 1;
                    lines_pending--;
                end
            end
            bursts.delete();
            b_queue.delete();
            w_burst = 0;

            // Drop every record owed by a packet before the reset, because the reset clears the completion queue and cuts open messages.
            foreach (completion_queue[flow]) begin
                logic [63:0] records[$];
                int causes[$];
                for (int position = 0; position < completion_queue[flow].size(); position++) begin
                    int cause;
                    cause = completion_cause[flow][position];
                    if (cause > reset_index) begin
                        records.push_back(completion_queue[flow][position]);
                        causes.push_back(cause);
                    end else if (orderly && accepted.exists(cause) && accepted[cause]) begin
                        fail($sformatf("completion %h of flow %0d not written before an orderly reset",
                                       completion_queue[flow][position], flow));
                    end
                end
                completion_queue[flow] = records;
                completion_cause[flow] = causes;
            end

            stop_writer();
        endfunction

        // Stop the writer at a ring reset
        function void ring_reset();
            stop_writer();
        endfunction

        // Stop the writer, with its window left open until the bench closes it
        // A record that the engine took before it saw the reset may still start its AW. Behind
        // addresses that wait for AWREADY it starts later by at most the cycles they waited,
        // because the engine queues at most one address a cycle, so the deadline is compared
        // with the AW's start less those cycles.
        function void stop_writer();
            if (!writer_stopped) begin
                stop_deadline = STOP_OPEN;
            end
            writer_stopped = 1;
            switch_pending = 0;
        endfunction

        function void close_stop(longint last_cycle);
            if (writer_stopped && stop_deadline == STOP_OPEN) begin
                stop_deadline = last_cycle;
                $display("completion AWs after a reset may start up to cycle %0d", last_cycle);
            end
        endfunction

        // Count completions owed
        function int completions_owed();
            int owed;
            owed = 0;
            foreach (completion_queue[flow]) begin
                foreach (completion_cause[flow][position]) begin
                    int cause;
                    cause = completion_cause[flow][position];
                    if (accepted.exists(cause) && accepted[cause]) begin
                        owed++;
                    end
                end
            end
            return owed;
        endfunction

        function int acks_owed();
            int owed;
            owed = 0;
            for (int bank = 0; bank < 4; bank++) begin
                owed += ack_queue[bank].size();
            end
            return owed;
        endfunction

        // Check that nothing is owed
        function bit quiet();
            return acks_owed() == 0 && lines_pending == 0 && bursts.size() == 0 && !(rx_current >= 0 && rx_current_accepted);
        endfunction

        function bit rx_idle();
            return rx_queue.size() == 0 && rx_current < 0;
        endfunction

    endclass

    board_t board;

endpackage
