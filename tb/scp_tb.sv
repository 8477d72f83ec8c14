// SCP top-level testbench

module scp_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // Register map
    localparam int CONTROL = 8'h00;
    localparam int TURN_NOMINAL = 8'h01;
    localparam int DELAY = 8'h02;
    localparam int STATUS = 8'h03;
    localparam int REJECT_COUNT = 8'h04;
    localparam int MISSING_COUNT = 8'h05;
    localparam int TURN_LENGTH = 8'h06;
    localparam int TURN_FRACTION = 8'h07;
    localparam int TABLE_ADDR = 8'h08;
    localparam int TABLE_DATA0 = 8'h09;
    localparam int TABLE_DATA3 = 8'h0C;
    localparam int TABLE_CMD = 8'h0D;
    localparam int SCRATCH = 8'h0E;
    localparam int ID = 8'h0F;
    localparam int RESULT = 8'hFF;
    localparam logic [15:0] RUN = 16'h0001;
    localparam logic [15:0] SWAP = 16'h0002;
    localparam logic [15:0] CLEAR = 16'h0004;

    localparam int LOCKED = 2;
    localparam int LEAD = 16;

    // Stimulus kinds
    localparam int SIGNAL_LINES = 0;
    localparam int SIGNAL_ZERO = 1;
    localparam int SIGNAL_NOISE = 2;
    localparam int SIGNAL_FULL_SCALE = 3;

    // Random streams
    localparam int STREAM_TEST = 0;
    localparam int STREAM_SIGNAL = 1;
    localparam int STREAM_RING = 2;

    // Ports
    logic core_clk = 0;
    logic core_rst_n = 1;
    logic ring_clk = 0;
    logic ring_rst_n = 1;
    logic [47:0] adc_sample = 0;
    logic turn_marker = 0;
    logic [15:0] ring_in_data = 0;
    logic ring_in_frame = 0;
    logic scan_en = 0;
    logic test_mode = 0;
    logic [27:0] scan_in = 0;
    wire [55:0] dac_code;
    wire [15:0] ring_out_data;
    wire ring_out_frame;
    wire [27:0] scan_out;
    wire [55:0] model_code;

    scp_top dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .adc_sample     (adc_sample),
        .dac_code       (dac_code),
        .turn_marker    (turn_marker),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    scp_model model (
        .core_clk    (core_clk),
        .core_rst_n  (core_rst_n),
        .adc_sample  (adc_sample),
        .turn_marker (turn_marker),
        .dac_code    (model_code)
    );

    // Run settings
    string test_name;
    int seed = 0;
    real core_period = 0.0;
    real ring_period = 0.0;
    real time_limit = 0.0;
    int errors = 0;
    int unsigned random_state [3] = '{default: 0};

    function automatic int unsigned random32(int stream);
        int unsigned value;
        value = random_state[stream];
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        random_state[stream] = value;
        return value;
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'(random32(STREAM_TEST) % (high - low + 1));
    endfunction

    // Failures and progress
    function automatic void fail(string message);
        errors++;
        if (errors <= 20)
            $display("BENCH FAIL cycle %0d: %s", model.cycle, message);
        if (errors == 20) begin
            $display("BENCH FAIL %s stopped after %0d failures", test_name, errors);
            $finish;
        end
    endfunction

    function automatic void note(string message);
        $display("%11.1f ns, cycle %0d: %s", $realtime, model.cycle, message);
    endfunction

    function automatic void require(bit condition, string message);
        if (!condition)
            fail(message);
    endfunction

    // Clocks
    initial begin
        wait (core_period > 0);
        forever begin
            #(core_period / 2);
            core_clk = !core_clk;
        end
    end

    initial begin
        wait (ring_period > 0);
        #(core_period * 0.37);
        forever begin
            #(ring_period / 2);
            ring_clk = !ring_clk;
        end
    end

    // Watchdog
    initial begin
        wait (time_limit > 0);
        while ($realtime < time_limit)
            #(1000.0);
        fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, time_limit));
        $display("BENCH FAIL watchdog");
        $finish;
    end

    // ADC stimulus
    int signal_kind = 0;
    real signal_period = 0.0;
    real signal_origin = 0.0;
    int line_count = 0;
    real line_amplitude [8] = '{default: 0.0};
    real line_harmonic [8] = '{default: 0.0};
    real line_phase [8] = '{default: 0.0};
    real noise_amplitude = 0.0;
    longint impulse_sample = -1;
    int impulse_value = 0;
    real input_power = 0.0;
    real output_power = 0.0;
    bit measure_residual = 0;

    function automatic int sample_value(longint index);
        real value;
        real turns;
        value = 0.0;
        case (signal_kind)
            SIGNAL_LINES: begin
                for (int h = 0; h < line_count; h++) begin
                    turns = (real'(index) - signal_origin) * line_harmonic[h] / signal_period + line_phase[h];
                    turns = turns - $floor(turns);
                    value = value + line_amplitude[h] * $cos(6.283185307179586 * turns);
                end
                if (noise_amplitude > 0)
                    value = value + noise_amplitude * (real'(random32(STREAM_SIGNAL) % 20001) / 10000.0 - 1.0);
            end
            SIGNAL_NOISE:
                value = noise_amplitude * (real'(random32(STREAM_SIGNAL) % 20001) / 10000.0 - 1.0);
            SIGNAL_FULL_SCALE:
                value = random32(STREAM_SIGNAL) % 2 == 1 ? 2047.0 : -2048.0;
            default:
                value = 0.0;
        endcase
        if (index == impulse_sample)
            value = real'(impulse_value);
        if (value > 2047.0)
            value = 2047.0;
        if (value < -2048.0)
            value = -2048.0;
        return int'($floor(value + 0.5));
    endfunction

    // Turn markers of the timing system
    bit markers_on = 0;
    real marker_period = 0.0;
    real marker_origin = 0.0;
    longint marker_turn = 0;
    longint marker_next = -1;
    int marker_width = 1;
    int marker_hold = 0;
    longint marker_skip = -1;
    longint marker_extra = -1;
    int marker_jitter = 0;

    function automatic longint marker_cycle_of(longint turn);
        real position;
        longint offset;
        position = (marker_origin + real'(turn) * marker_period) / 4.0;
        offset = 0;
        if (marker_jitter == 1)
            offset = (turn % 2 == 0) ? 2 : -2;
        if (marker_jitter == 2)
            offset = (((turn * 40503 + seed) >> 3) % 3) - 1;
        return longint'($floor(position + 0.5)) + offset;
    endfunction

    // Start markers with the next turn that is still ahead
    function automatic void enable_markers();
        marker_turn = 0;
        while (marker_cycle_of(marker_turn) < model.cycle + 10)
            marker_turn++;
        marker_next = marker_cycle_of(marker_turn);
        markers_on = 1;
    endfunction

    function automatic void drive_inputs(longint now);
        for (int j = 0; j < 4; j++)
            adc_sample[12 * j +: 12] = 12'(sample_value(4 * now + j));
        if (markers_on && now == marker_next) begin
            if (marker_turn != marker_skip)
                marker_hold = marker_width;
            marker_turn++;
            marker_next = marker_cycle_of(marker_turn);
        end
        if (markers_on && now == marker_extra)
            marker_hold = marker_width;
        turn_marker = marker_hold > 0;
        if (marker_hold > 0)
            marker_hold--;
    endfunction

    // DAC comparison
    bit checking = 0;
    int delay_setting = 0;
    int delay_other = 0;
    longint delay_window_end = -1;
    longint checked_codes = 0;
    longint window_start = -1;
    longint window_end = -1;
    longint window_codes = 0;
    longint window_nonzero = 0;
    longint probe_cycle = -1;
    int probe_lane = 0;
    longint latency = -1;
    longint dut_nonzero = 0;
    longint held_codes = 0;
    longint held_nonzero = 0;

    function automatic void check_codes(longint now);
        logic [13:0] seen;
        logic [13:0] expected;
        logic [13:0] other;
        bit match;
        bit held;
        if (!checking)
            return;
        held = delay_setting == 0 && now >= 10 && model.held_of(now - 10) && model.gate_of(now - 10);
        for (int j = 0; j < 4; j++) begin
            seen = dac_code[14 * j +: 14];
            expected = 14'(model.code_at(now, delay_setting, j));
            match = seen == expected;
            if (!match && now <= delay_window_end) begin
                other = 14'(model.code_at(now, delay_other, j));
                match = seen == other;
            end
            if (!match)
                fail($sformatf("dac_code lane %0d expected %0d, seen %0d (data cycle %0d, delay %0d, mode %0d)",
                               j, $signed(expected), $signed(seen), now - 10 - delay_setting, delay_setting,
                               model.mode));
            checked_codes++;
            if (seen != 0)
                dut_nonzero++;
            if (held) begin
                held_codes++;
                if (seen != 0)
                    held_nonzero++;
            end
            if (now >= window_start && now < window_end) begin
                window_codes++;
                if (seen != 0)
                    window_nonzero++;
            end
            if (measure_residual) begin
                output_power = output_power + real'($signed(seen)) * real'($signed(seen));
                input_power = input_power + real'($signed(adc_sample[12 * j +: 12])) * real'($signed(adc_sample[12 * j +: 12]));
            end
        end
        if (probe_cycle >= 0 && latency < 0 && now > probe_cycle && dac_code[14 * probe_lane +: 14] != 0)
            latency = now - probe_cycle;
    endfunction

    always @(negedge core_clk) begin
        check_codes(model.cycle);
        drive_inputs(model.cycle);
    end

    // Ring driver and monitor
    logic [16:0] ring_queue [$];
    longint ring_sent = 0;
    longint ring_done = 0;
    logic [16:0] ring_in_log [256] = '{default: 0};
    logic [16:0] ring_out_log [256] = '{default: 0};
    int ring_position_log [256] = '{default: 0};
    logic [15:0] ring_header_log [256] = '{default: 0};
    bit ring_checked_log [256] = '{default: 0};
    longint ring_cycle_log [256] = '{default: 0};
    real ring_time_log [256] = '{default: 0.0};
    bit ring_monitor = 0;
    bit ring_frame_checked = 0;
    bit ring_reset_seen = 0;
    int ring_position = -1;
    logic [15:0] ring_header = 0;

    function automatic void check_ring_word(logic [16:0] word, int position, logic [15:0] header, logic [16:0] out);
        logic [15:0] expected;
        if (!word[16]) begin
            if (out != word)
                fail($sformatf("ring idle word %h came out as frame %b word %h", word[15:0], out[16], out[15:0]));
            return;
        end
        if (!out[16]) begin
            fail($sformatf("ring frame word %0d (%h) came out with the frame flag low", position, word[15:0]));
            return;
        end
        case (position)
            0: begin
                expected = {header[15], 3'(header[14:12] - 3'd1), header[11:0]};
                if (out[15:0] != expected)
                    fail($sformatf("ring header %h came out as %h, expected %h", word[15:0], out[15:0], expected));
            end
            1: begin
                if ((header[14:12] != 0 || header[15]) && out[15:0] != word[15:0])
                    fail($sformatf("ring data word %h came out as %h (header %h)", word[15:0], out[15:0], header));
            end
            2: begin
                if (out[15:2] != word[15:2])
                    fail($sformatf("ring status bits [15:2] %h came out as %h", word[15:2], out[15:2]));
                if (header[14:12] != 0 && out[1:0] != word[1:0])
                    fail($sformatf("ring status %h of a passing frame came out as %h", word[15:0], out[15:0]));
            end
            default: begin
                if (out[15:0] != word[15:0])
                    fail($sformatf("ring word %0d of a frame (%h) came out as %h", position, word[15:0], out[15:0]));
            end
        endcase
    endfunction

    always @(negedge ring_clk) begin
        logic [16:0] word;
        logic [16:0] out;
        int index;

        // Capture the node's answer to the previous word
        if (ring_sent > 0) begin
            index = int'((ring_sent - 1) % 256);
            out = {ring_out_frame, ring_out_data};
            ring_out_log[index] = out;
            if (ring_checked_log[index] && ring_monitor && ring_rst_n)
                check_ring_word(ring_in_log[index], ring_position_log[index], ring_header_log[index], out);
            if (!ring_rst_n && ring_reset_seen && out[16])
                fail("ring_out_frame high during a ring reset");
            ring_done = ring_sent;
        end
        ring_reset_seen = !ring_rst_n;

        // Drive the next word
        if (ring_queue.size() > 0)
            word = ring_queue.pop_front();
        else
            word = {1'b0, 16'(random32(STREAM_RING))};
        ring_in_frame = word[16];
        ring_in_data = word[15:0];
        if (word[16]) begin
            ring_position = ring_position + 1;
            if (ring_position == 0) begin
                ring_header = word[15:0];
                ring_frame_checked = ring_monitor && ring_rst_n;
            end
        end else begin
            ring_position = -1;
        end
        index = int'(ring_sent % 256);
        ring_in_log[index] = word;
        ring_position_log[index] = ring_position;
        ring_header_log[index] = ring_header;
        ring_checked_log[index] = word[16] ? ring_frame_checked && ring_monitor : ring_monitor;
        ring_cycle_log[index] = model.cycle;
        ring_time_log[index] = $realtime;
        ring_sent++;
    end

    // Queue a frame and return the index of its header
    function automatic longint ring_push(logic [15:0] header, logic [15:0] data, logic [15:0] status);
        longint first;
        first = ring_sent + ring_queue.size();
        ring_queue.push_back({1'b1, header});
        ring_queue.push_back({1'b1, data});
        ring_queue.push_back({1'b1, status});
        ring_queue.push_back({1'b0, 16'(random32(STREAM_RING))});
        return first;
    endfunction

    // Frame flags of the three answers, header flag in bit 2
    function automatic logic [2:0] ring_flags(longint first);
        return {ring_out_log[int'(first % 256)][16], ring_out_log[int'((first + 1) % 256)][16],
                ring_out_log[int'((first + 2) % 256)][16]};
    endfunction

    function automatic logic [15:0] ring_answer(longint first, int word);
        return ring_out_log[int'((first + word) % 256)][15:0];
    endfunction

    task automatic ring_frame(input logic [15:0] header, input logic [15:0] data, input logic [15:0] status,
                              output logic [2:0] flags, output logic [15:0] data_out,
                              output logic [15:0] status_out, output longint first);
        first = ring_push(header, data, status);
        while (ring_done <= first + 2)
            @(posedge ring_clk);
        flags = ring_flags(first);
        data_out = ring_answer(first, 1);
        status_out = ring_answer(first, 2);
    endtask

    function automatic logic [15:0] header_of(bit write, int hop, int address);
        return {write, 3'(hop), 4'd0, 8'(address)};
    endfunction

    // Core register access through the node
    longint access_start = 0;
    longint access_end = 0;
    int refusals = 0;
    int drops = 0;

    task automatic poll_result(output logic [15:0] result);
        logic [2:0] flags;
        logic [15:0] data_out;
        logic [15:0] status_out;
        longint first;
        int attempts;
        attempts = 0;
        forever begin
            ring_frame(header_of(0, 0, RESULT), 16'h0000, 16'h0000, flags, data_out, status_out, first);
            attempts++;
            if (flags == 3'b111) begin
                if (status_out[0])
                    fail($sformatf("a read of RESULT reported ACCEPTED (status %h)", status_out));
                if (!status_out[1]) begin
                    result = data_out;
                    return;
                end
            end else if (flags != 3'b000) begin
                fail($sformatf("partial frame from the node (flags %b)", flags));
            end
            if (attempts > 400) begin
                fail("access never completed (BUSY stayed 1)");
                result = 16'hxxxx;
                return;
            end
        end
    endtask

    task automatic core_access(input bit write, input int address, input logic [15:0] data,
                               output logic [15:0] result);
        logic [2:0] flags;
        logic [15:0] data_out;
        logic [15:0] status_out;
        longint first;
        int attempts;
        attempts = 0;
        forever begin
            ring_frame(header_of(write, 0, address), data, 16'h0000, flags, data_out, status_out, first);
            attempts++;
            if (flags == 3'b111) begin
                if (status_out[1:0] == 2'b01)
                    break;
                if (status_out[1:0] != 2'b10)
                    fail($sformatf("core access to %h answered with status %b", address, status_out[1:0]));
                refusals++;
            end else if (flags == 3'b000) begin
                drops++;
            end else begin
                fail($sformatf("partial frame from the node (flags %b)", flags));
            end
            if (attempts > 400) begin
                fail($sformatf("core access to %h never accepted", address));
                result = 16'hxxxx;
                return;
            end
        end
        access_start = ring_cycle_log[int'(first % 256)];
        poll_result(result);
        access_end = model.cycle;
    endtask

    task automatic write_register(int address, logic [15:0] data);
        logic [15:0] ignored;
        core_access(1, address, data, ignored);
        model.reg_write(address, data);
    endtask

    task automatic read_register(int address, output logic [15:0] value);
        core_access(0, address, 16'h0000, value);
    endtask

    task automatic expect_register(int address, logic [15:0] expected, string what);
        logic [15:0] value;
        read_register(address, value);
        if (value !== expected)
            fail($sformatf("%s: register %h read %h, expected %h", what, address, value, expected));
    endtask

    // Compare with the model at the end of the access; call at quiet times
    task automatic check_register(int address, string what);
        logic [15:0] value;
        read_register(address, value);
        if (value !== model.reg_read(address))
            fail($sformatf("%s: register %h read %h, model %h", what, address, value, model.reg_read(address)));
    endtask

    // Configuration
    logic [63:0] table_image [256] = '{default: 0};

    function automatic logic [63:0] coef_word(int c0, int c1, int c2, int c3, int trim, bit gate);
        return {gate, 15'(trim), 12'(c3), 12'(c2), 12'(c1), 12'(c0)};
    endfunction

    // Bunches that a turn of up to TN + 8 samples reaches, its last slot included
    function automatic int bunch_count(int nominal);
        return (nominal + 8 + 7) / 8 > 256 ? 256 : (nominal + 8 + 7) / 8;
    endfunction

    // Copy the image into the standby table, writing only staging words that change
    task automatic load_standby(int count);
        note($sformatf("loading %0d words into standby table %0d", count, !model.active_table));
        write_register(TABLE_ADDR, 0);
        for (int b = 0; b < count; b++) begin
            for (int part = 0; part < 4; part++)
                if (model.staging[part] !== table_image[b][16 * part +: 16])
                    write_register(TABLE_DATA0 + part, table_image[b][16 * part +: 16]);
            write_register(TABLE_CMD, 16'd1);
        end
    endtask

    task automatic wait_cycles(int count);
        repeat (count) @(negedge core_clk);
    endtask

    task automatic wait_turns(int count);
        wait_cycles(count * int'(model.turn_length / 4096));
    endtask

    // Wait until no lead turn start or marker effect falls in the next cycles
    task automatic wait_quiet(int length);
        int turn_cycles;
        if (length + LEAD + 20 > int'(model.turn_length / 4096))
            fail($sformatf("no quiet window of %0d cycles in a turn", length));
        forever begin
            turn_cycles = int'(model.turn_length / 4096);
            if (model.lead_position >= LEAD + 12 && model.lead_position + length < turn_cycles - 4
                    && (marker_extra < 0 || marker_extra + 8 < model.cycle || marker_extra > model.cycle + length))
                break;
            @(negedge core_clk);
        end
    endtask

    // Swap while RUN is 0, and wait until both sides have swapped
    task automatic swap_idle();
        logic [15:0] value;
        write_register(CONTROL, SWAP);
        for (int attempt = 0; attempt < 200; attempt++) begin
            read_register(STATUS, value);
            if (!value[3] && !model.swap_pending)
                break;
        end
        require(value[2] == model.active_table,
                $sformatf("STATUS active table %0d after the swap, model %0d", value[2], model.active_table));
        require(!value[3], "swap still pending after a turn");
    endtask

    task automatic start_run();
        markers_on = 0;
        write_register(CONTROL, RUN);
        enable_markers();
        wait_lock();
    endtask

    task automatic wait_lock();
        longint limit;
        limit = model.cycle + 8 * int'(model.turn_length / 4096) + 200;
        while (model.mode != LOCKED && model.cycle < limit)
            @(negedge core_clk);
        require(model.mode == LOCKED, "the tracker did not lock within eight turns");
        note($sformatf("tracker locked, T = %0.3f samples", real'(model.turn_length) / 1024.0));
    endtask

    // Write CONTROL.RUN and give it to the model for the exact cycle in which the core performs it
    // The node raises the request two ring edges after the header, and the core performs the access at its third
    // edge after the request rises, behind the two-flop synchronizer. The model takes the new value before that
    // edge. The header is sent from a ring edge whose request lands at least 0.5 ns from a core edge, so that the
    // cycle does not depend on event order.
    longint perform_cycle = 0;
    int perform_position = 0;

    task automatic set_run_timed(bit value);
        logic [15:0] ignored;
        longint first;
        real request_time;
        push_clear_of_core(header_of(1, 0, CONTROL), 16'(value), first, request_time);

        // Apply it to the model between the core's second and third edges
        #(request_time - $realtime);
        repeat (2) @(posedge core_clk);
        @(negedge core_clk);
        model.reg_write(CONTROL, 16'(value));
        perform_cycle = model.cycle + 1;
        perform_position = model.lead_position;

        wait (ring_done > first + 2);
        require(ring_flags(first) == 3'b111 && ring_answer(first, 2) == 16'h0001,
                $sformatf("timed RUN write not accepted (flags %b, status %h)", ring_flags(first),
                          ring_answer(first, 2)));
        poll_result(ignored);
    endtask

    // Send a frame whose request rises clear of the core edges, and return when its header is on the ring
    task automatic push_clear_of_core(logic [15:0] header, logic [15:0] data, output longint first,
                                      output real request_time);
        real header_time;
        real phase;

        // Pick the ring edge
        @(negedge ring_clk);
        #(ring_period / 4);
        forever begin
            header_time = $realtime - ring_period / 4 + ring_period;
            request_time = header_time + 2.5 * ring_period;
            phase = request_time - core_rise_time;
            phase = phase - core_period * $floor(phase / core_period);
            if (phase > 0.5 && phase < core_period - 0.5)
                break;
            @(negedge ring_clk);
            #(ring_period / 4);
        end
        require(ring_queue.size() == 0, "ring traffic left over before a timed frame");
        first = ring_push(header, data, 16'h0000);
        wait (ring_sent > first);
        require(ring_time_log[int'(first % 256)] - header_time < 0.01
                    && ring_time_log[int'(first % 256)] - header_time > -0.01,
                "a timed frame left at another ring edge than planned");
    endtask

    task automatic set_delay(int setting);
        int stored;
        stored = setting == 511 ? 510 : setting;
        delay_other = stored;
        delay_window_end = 64'h7fff_ffff_ffff;
        write_register(DELAY, 16'(setting));
        delay_other = delay_setting;
        delay_setting = stored;
        delay_window_end = model.cycle + 8 + 4;
        note($sformatf("delay setting %0d (written %0d)", stored, setting));
    endtask

    // Resets
    task automatic reset_core_for(int cycles);
        @(posedge core_clk);
        reset_core_after(core_period / 4, cycles);
    endtask

    // Core reset that falls at any point of a cycle
    real core_rise_time = 0.0;
    real reset_phase = 0.0;

    always @(posedge core_clk)
        core_rise_time = $realtime;

    task automatic reset_core_after(real delay, int cycles);
        #(delay);
        core_rst_n = 0;
        reset_phase = $realtime - core_rise_time;
        markers_on = 0;
        delay_setting = 0;
        delay_window_end = -1;
        repeat (cycles) @(posedge core_clk);
        #(core_period / 4);
        core_rst_n = 1;
    endtask

    // Check ring_out_frame just after the fall, because the reset must act without waiting for a ring_clk edge
    task automatic reset_ring_for(real length);
        ring_monitor = 0;
        ring_rst_n = 0;
        #(0.1);
        if (ring_out_frame)
            fail("ring_out_frame still high after ring_rst_n fell");
        #(length - 0.1);
        ring_rst_n = 1;
    endtask

    task automatic ring_guard();
        repeat (4) @(negedge ring_clk);
        ring_monitor = 1;
    endtask

    // Resets start high so that they fall once the synchronizers have filled. Held low from time 0, they give
    // no edge to flops on gated clocks, whose asynchronous reset then never acts in simulation.
    task automatic power_on();
        core_rst_n = 1;
        ring_rst_n = 1;
        ring_monitor = 0;
        repeat (3) @(posedge core_clk);
        repeat (3) @(posedge ring_clk);
        #(core_period / 4);
        core_rst_n = 0;
        ring_rst_n = 0;
        repeat (4) @(posedge core_clk);
        checking = 1;
        repeat (16) @(posedge core_clk);
        repeat (5) @(posedge ring_clk);
        #(core_period / 4);
        core_rst_n = 1;
        ring_rst_n = 1;
        ring_guard();
        wait_cycles(8);
        note("out of reset");
    endtask

    function automatic void set_lines(real period, real noise);
        signal_kind = SIGNAL_LINES;
        signal_period = period;
        signal_origin = real'(random_range(0, 4000));
        noise_amplitude = noise;
        marker_period = period;
        marker_origin = signal_origin + real'(random_range(-3, 3));
    endfunction

    function automatic void add_line(real harmonic, real amplitude);
        line_harmonic[line_count] = harmonic;
        line_amplitude[line_count] = amplitude;
        line_phase[line_count] = real'(random_range(0, 999)) / 1000.0;
        line_count++;
    endfunction

    function automatic void report_coverage();
        note($sformatf("model: %0d lead turn starts, turns of 510/511/512/513 cycles %0d/%0d/%0d/%0d, one-cycle slots %0d",
                       model.lead_starts, model.turns_of[510], model.turns_of[511], model.turns_of[512],
                       model.turns_of[513], model.short_slots));
        note($sformatf("model: %0d acquisitions, %0d locks, %0d swaps, clips %0d high %0d low, drift crossings %0d, word steps %0d",
                       model.acquisitions, model.locks, model.swaps, model.clips_high, model.clips_low,
                       model.drift_crossings, model.word_steps));
        note($sformatf("model: difference saturations %0d/%0d, code saturations %0d/%0d, gated slots %0d, nonzero codes %0d",
                       model.difference_saturations_high, model.difference_saturations_low,
                       model.code_saturations_high, model.code_saturations_low, model.gated_slots,
                       model.nonzero_codes));
    endfunction

    task automatic finish_run();
        report_coverage();
        note($sformatf("%0d DAC codes compared (%0d nonzero), %0d refused and %0d dropped frames",
                       checked_codes, dut_nonzero, refusals, drops));
        if (checked_codes == 0)
            fail("no DAC code was compared");
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %s: %0d failures", test_name, errors);
        $finish;
    endtask

    // Workload: sustained traffic at T = 2,038.07 samples
    task automatic test_workload();
        longint found;
        set_lines(2038.07, 40.0);
        add_line(1, 260.0);
        add_line(7, 220.0);
        add_line(23, 180.0);
        add_line(43, 160.0);
        add_line(97, 90.0);
        power_on();
        write_register(TURN_NOMINAL, 16'd2038);
        for (int b = 0; b < 256; b++) begin
            table_image[b] = coef_word(random_range(560, 900), random_range(-180, 180),
                                       b % 8 == 0 ? random_range(-120, 120) : 0, 0,
                                       random_range(-6144, 6144), b % 11 != 7);
            if (b % 8 != 0) begin
                table_image[b][35:24] = table_image[b - 1][35:24];
                table_image[b][47:36] = table_image[b - 1][47:36];
                table_image[b][23:16] = table_image[b - 1][23:16];
            end else begin
                table_image[b][47:36] = 12'(random_range(-90, 90));
            end
        end
        load_standby(bunch_count(2048));
        swap_idle();
        start_run();
        wait_turns(4);
        wait_quiet(200);
        check_register(STATUS, "locked status");
        check_register(REJECT_COUNT, "rejections in steady traffic");
        check_register(MISSING_COUNT, "missing markers in steady traffic");
        check_register(TURN_LENGTH, "tracked turn length");

        // Measured window
        window_end = 64'h7fff_ffff_ffff;
        window_start = model.cycle;
        window_codes = 0;
        window_nonzero = 0;
        $display("FIGURE power_from_ns %0.0f", $realtime);
        wait_turns(6);
        window_end = model.cycle;
        wait_cycles(2);
        $display("FIGURE power_to_ns %0.0f", $realtime);
        $display("FIGURE samples_per_cycle %0.2f", real'(window_codes) / real'(window_end - window_start));
        note($sformatf("window of %0d cycles, %0d codes compared, %0d nonzero", window_end - window_start,
                       window_codes, window_nonzero));
        require(window_nonzero > (window_end - window_start), "the measured window carried almost no signal");

        // Impulse at the minimum delay
        signal_kind = SIGNAL_ZERO;
        wait_turns(1);
        wait_cycles(40);
        found = -1;
        while (found < 0) begin
            for (longint c = model.cycle + 4; c < model.cycle + LEAD - 2 && found < 0; c++)
                if (model.gate_of(c) && model.tap_of(c, 0) >= 400)
                    found = c;
            if (found < 0)
                wait_cycles(4);
        end
        require(dac_code == 0, "DAC codes not zero after a turn of zero input");
        probe_lane = 0;
        probe_cycle = found;
        impulse_value = 1500;
        impulse_sample = 4 * found;
        wait_cycles(40);
        if (latency < 0)
            fail("the impulse never reached dac_code");
        $display("FIGURE latency_cycles %0d", latency);
    endtask

    // History window: trims that alternate across multiples of four samples
    task automatic test_history_window();
        real residual;
        real target [8];
        int trim;
        signal_kind = SIGNAL_NOISE;
        noise_amplitude = 1500.0;
        marker_period = 1021.37;
        marker_origin = 211.0;
        marker_jitter = 1;
        power_on();
        write_register(TURN_NOMINAL, 16'd1021);
        residual = 1021.37 - 1020.0;
        target = '{10.0, -5.3, 8.0, -4.0, 14.6, -15.4, 0.0, 4.0};
        for (int b = 0; b < 256; b++) begin
            trim = int'($floor((target[b % 8] + residual) * 1024.0 + 0.5));
            if (b % 8 == 2 || b % 8 == 3 || b % 8 >= 6)
                trim = trim + ((b * 7) % 11 - 5) * 12;
            if (b == 49)
                trim = int'($floor((10.0 + residual) * 1024.0 + 0.5));
            if (b == 50)
                trim = int'($floor((-5.3 + residual) * 1024.0 + 0.5));
            table_image[b] = coef_word(1024, 0, 0, 0, trim, 1);
        end
        load_standby(bunch_count(1021));
        swap_idle();
        start_run();
        wait_turns(16);
        wait_quiet(150);
        check_register(STATUS, "status after the jittered markers");
        require(model.reject_count == 0, "jittered markers were rejected, so the drift did not build");
        require(model.drift_crossings > 0, "the drift never carried k across a multiple of four samples");
        require(model.word_steps > 500, "the trims did not alternate across multiples of four samples");
    endtask

    // Turn timing: 510 and 511-cycle turns, missing and early markers, phase jump, 513-cycle turns
    task automatic test_turn_timing();
        logic [15:0] value;
        longint limit;
        int stretched;
        set_lines(2042.0, 30.0);
        add_line(1, 300.0);
        add_line(11, 250.0);
        add_line(41, 200.0);
        marker_width = 3;
        power_on();
        write_register(TURN_NOMINAL, 16'd2042);
        for (int b = 0; b < 256; b++)
            table_image[b] = coef_word(700, 200, -100, 50, ((b * 37) % 23 - 11) * 256, b % 9 != 4);
        table_image[255] = coef_word(-900, 200, -100, 50, 3000, 1);
        table_image[253][63] = 0;
        load_standby(bunch_count(2048));
        swap_idle();
        start_run();
        wait_turns(3);
        wait_quiet(200);
        check_register(STATUS, "locked status");
        check_register(REJECT_COUNT, "no rejections yet");
        check_register(MISSING_COUNT, "no missing markers yet");
        check_register(TURN_LENGTH, "tracked turn length");
        check_register(TURN_FRACTION, "tracked turn fraction");

        // Missing marker
        marker_skip = marker_turn;
        note("next marker left out");
        wait_turns(2);
        wait_quiet(200);
        check_register(MISSING_COUNT, "one missing marker");
        require(model.missing_count == 1, "the model did not count the missing marker");
        check_register(STATUS, "still locked after a missing marker");

        // Early marker
        marker_extra = marker_next - 100;
        note($sformatf("early marker in cycle %0d", marker_extra));
        wait_turns(2);
        wait_quiet(200);
        check_register(REJECT_COUNT, "one early marker rejected");
        require(model.reject_count == 1, "the model did not reject the early marker");
        check_register(STATUS, "still locked after an early marker");

        // Phase jump
        marker_origin = marker_origin + 803.0;
        marker_next = marker_cycle_of(marker_turn);
        while (marker_next < model.cycle + 4) begin
            marker_turn++;
            marker_next = marker_cycle_of(marker_turn);
        end
        note("marker phase moved by 803 samples");
        limit = model.cycle + 14 * 511;
        while (model.locks < 2 && model.cycle < limit)
            @(negedge core_clk);
        require(model.acquisitions == 2, "the tracker did not acquire the new phase");
        require(model.locks == 2, "the tracker did not lock again after the phase jump");
        wait_turns(2);
        wait_quiet(200);
        check_register(STATUS, "locked after the phase jump");
        check_register(REJECT_COUNT, "rejections after the phase jump");
        check_register(MISSING_COUNT, "missing markers after the phase jump");

        // Clear the counters
        wait_quiet(200);
        write_register(CONTROL, RUN | CLEAR);
        wait_quiet(200);
        check_register(REJECT_COUNT, "rejections after CLEAR");
        check_register(MISSING_COUNT, "missing markers after CLEAR");
        read_register(CONTROL, value);
        require(value == RUN, $sformatf("CONTROL read %h after CLEAR", value));
        require(model.turns_of[510] > 2 && model.turns_of[511] > 2, "turns did not alternate 510 and 511 cycles");
        require(model.short_slots > 2, "no one-cycle slot at a turn end");

        // Stop the signal so that no code depends on when RUN clears
        note("zero input, then RUN cleared for a nominal length of 2048 samples");
        markers_on = 0;
        marker_skip = -1;
        signal_kind = SIGNAL_ZERO;
        wait_turns(1);
        wait_cycles(40);
        require(dac_code == 0, "DAC codes not zero after a turn of zero input");
        wait_quiet(200);
        write_register(CONTROL, 16'h0000);
        write_register(TURN_NOMINAL, 16'd2048);
        wait_cycles(2 * LEAD);

        // Gate bunch 0 off, so that a wrap to bunch 0 also shows in its gate
        table_image[0][63] = 0;
        load_standby(bunch_count(2048));
        swap_idle();

        // Markers every 2,052 samples against a nominal 2,048
        // T clamps at 2,048 samples, so each accepted marker's positive error stretches a turn to 513 cycles.
        set_lines(2052.0, 30.0);
        note("markers every 2052 samples");
        start_run();
        stretched = model.turns_of[513];
        wait_turns(8);
        wait_quiet(200);
        check_register(STATUS, "locked with stretched turns");
        check_register(TURN_LENGTH, "turn length clamped at 2048");
        check_register(TURN_FRACTION, "turn fraction clamped at 0");
        check_register(REJECT_COUNT, "rejections with stretched turns");
        check_register(MISSING_COUNT, "missing markers with stretched turns");
        stretched = model.turns_of[513] - stretched;
        note($sformatf("%0d locked turns of 513 cycles, %0d held cycles in slot 255, %0d codes compared there (%0d nonzero)",
                       stretched, model.held_cycles, held_codes, held_nonzero));
        note($sformatf("last marker error %0.3f samples", real'(model.marker_error) / 1024.0));
        require(model.turn_length == 2048 * 1024, "T did not clamp at 2048 samples");
        require(stretched >= 6, "fewer than six locked turns of 513 cycles");
        require(held_nonzero > 0, "no nonzero code was compared in a held cycle of slot 255");
    endtask

    // Fractional turn: T = 2,002.6 samples against a nominal 2,001
    task automatic test_fractional_turn();
        real ratio;
        int starts;
        set_lines(2002.6, 0.0);
        add_line(1, 450.0);
        add_line(4, 350.0);
        add_line(13, 250.0);
        add_line(43, 200.0);
        power_on();
        write_register(TURN_NOMINAL, 16'd2001);
        for (int b = 0; b < 256; b++)
            table_image[b] = coef_word(1024, 0, 0, 0, 0, 1);
        load_standby(bunch_count(2048));
        swap_idle();
        start_run();
        wait_turns(14);
        wait_quiet(200);
        check_register(TURN_LENGTH, "tracked turn length");
        check_register(TURN_FRACTION, "tracked turn fraction");
        measure_residual = 1;
        wait_turns(3);
        measure_residual = 0;
        ratio = $sqrt(output_power / input_power);
        note($sformatf("residual of the coherent lines %0.4f of the input (rms), T tracked %0.3f",
                       ratio, real'(model.turn_length) / 1024.0));
        require(ratio < 0.02, $sformatf("coherent lines leave a residual of %0.4f", ratio));

        // Clear RUN in traffic, with codes compared to the last one formed while running
        set_run_timed(0);
        markers_on = 0;
        signal_kind = SIGNAL_NOISE;
        noise_amplitude = 1500.0;
        wait_cycles(3 * LEAD);

        // New read offset after RUN clears
        stop_after_lock(1024, 2048, -1);

        // New turn length below half the phase, which gives lead turn starts in consecutive cycles
        starts = model.turns_of[1];
        stop_after_lock(2048, 512, 400);
        require(perform_position > 256, $sformatf("RUN cleared at lead position %0d, not past 1024 samples",
                                                  perform_position));
        require(model.turns_of[1] - starts >= 2, "no lead turn starts in consecutive cycles after RUN cleared");

        restart_within_window(2048, 2030);
    endtask

    // Lock at one nominal length, write the next, and clear RUN at a chosen lead position
    task automatic stop_after_lock(int nominal, int next_nominal, int position);
        longint last_nonzero;
        int starts;
        note($sformatf("RUN cleared at a nominal length of %0d with %0d written", nominal, next_nominal));
        marker_period = real'(nominal);
        write_register(TURN_NOMINAL, 16'(nominal));
        wait_cycles(2 * LEAD);
        start_run();
        wait_turns(2);
        wait_quiet(100);
        check_register(STATUS, "locked before RUN clears");
        write_register(TURN_NOMINAL, 16'(next_nominal));
        if (position >= 0)
            while (model.lead_position != position)
                @(negedge core_clk);
        set_run_timed(0);
        starts = model.lead_starts;
        markers_on = 0;

        // Find the last code formed while running
        wait_cycles(3 * LEAD + 40);
        last_nonzero = -1;
        for (longint c = perform_cycle - 8; c < perform_cycle + 3 * LEAD; c++)
            for (int j = 0; j < 4; j++)
                if (model.code_at(c + 10, 0, j) != 0)
                    last_nonzero = c;
        note($sformatf("RUN 0 from cycle %0d at lead position %0d, last nonzero code of data cycle %0d, %0d lead turn starts after",
                       perform_cycle, perform_position, last_nonzero, model.lead_starts - starts));
        require(last_nonzero >= perform_cycle + LEAD - 2,
                $sformatf("the last code formed with RUN at 1 is from data cycle %0d, RUN cleared in %0d",
                          last_nonzero, perform_cycle));
        check_register(TURN_LENGTH, "nominal length loaded after RUN cleared");
    endtask

    // RUN set again within 31 cycles, which keeps T, Q and the clamp limits
    task automatic restart_within_window(int nominal, int next_nominal);
        longint stopped;
        note($sformatf("RUN cleared and set again at a nominal length of %0d with %0d written", nominal,
                       next_nominal));
        marker_period = real'(nominal);
        write_register(TURN_NOMINAL, 16'(nominal));
        wait_cycles(2 * LEAD);
        start_run();
        wait_turns(2);
        wait_quiet(100);
        write_register(TURN_NOMINAL, 16'(next_nominal));
        markers_on = 0;
        set_run_timed(0);
        stopped = perform_cycle;
        set_run_timed(1);
        note($sformatf("RUN 0 for %0d cycles", perform_cycle - stopped));
        require(perform_cycle - stopped < 32, $sformatf("RUN was 0 for %0d cycles", perform_cycle - stopped));

        // Lock again with markers at the old length
        enable_markers();
        wait_lock();
        wait_turns(2);
        wait_quiet(200);
        check_register(STATUS, "locked again after a short stop");
        check_register(TURN_LENGTH, "turn length after a short stop");
        check_register(TURN_FRACTION, "turn fraction after a short stop");

        // Stop for good
        set_run_timed(0);
        markers_on = 0;
        wait_cycles(3 * LEAD);
        check_register(TURN_LENGTH, "nominal length loaded after RUN cleared");
    endtask

    // Ring reset in each cycle of a ring write and a ring read
    int sweep_steps = 0;
    real sweep_step = 0.0;
    real fast_ring_period = 0.0;

    // Writes: TABLE_CMD on even steps, SCRATCH on odd steps
    task automatic ring_reset_write_sweep(int steps, real spacing);
        logic [15:0] value;
        logic [15:0] address;
        logic [15:0] previous;
        longint first;
        real start;
        int performed;
        int lost;
        performed = 0;
        lost = 0;
        for (int step = 0; step < steps; step++) begin
            address = 16'(model.table_address);
            previous = model.scratch;
            if (step % 2 == 0)
                first = ring_push(header_of(1, 0, TABLE_CMD), 16'd1, 16'h0000);
            else
                first = ring_push(header_of(1, 0, SCRATCH), 16'hA000 | 16'(step << 2), 16'h0000);
            wait (ring_sent > first);
            start = ring_time_log[int'(first % 256)];
            #(start + step * spacing - $realtime);
            reset_ring_for(4 * ring_period);

            // Access in the first cycle after the reset
            write_register(TURN_NOMINAL, 16'(1000 + step));
            ring_guard();
            if (step % 2 == 0) begin
                read_register(TABLE_ADDR, value);
                note($sformatf("ring reset at %0.1f ns into TABLE_CMD: TABLE_ADDR %0d from %0d", step * spacing,
                               value, address));
                if (value == address + 1) begin
                    performed++;
                    model.reg_write(TABLE_CMD, 16'd1);
                end else begin
                    lost++;
                    require(value == address,
                            $sformatf("TABLE_CMD at ring reset offset %0.1f ns: TABLE_ADDR %0d, expected %0d or %0d",
                                      step * spacing, value, address, address + 1));
                    model.table_address = int'(value);
                end
            end else begin
                read_register(SCRATCH, value);
                note($sformatf("ring reset at %0.1f ns into a SCRATCH write: SCRATCH %h", step * spacing, value));
                require(value == previous || value == (16'hA000 | 16'(step << 2)),
                        $sformatf("SCRATCH write at ring reset offset %0.1f ns: read %h, expected %h or %h",
                                  step * spacing, value, previous, 16'hA000 | 16'(step << 2)));
                if (value == previous)
                    lost++;
                else
                    performed++;
                model.scratch = value;
            end
            check_register(TURN_NOMINAL, "access in the first cycle after a ring reset");
            check_register(CONTROL, "CONTROL after a ring reset in a write");
        end
        note($sformatf("ring reset in a write at %0.1f ns: %0d performed once, %0d lost", ring_period, performed, lost));
        require(performed > 0 && lost > 0, "the sweep did not cover both ends of the handshake");
    endtask

    // Reads of TABLE_ADDR, with RESULT holding the ID before each
    task automatic ring_reset_read_sweep(int steps, real spacing);
        logic [15:0] value;
        logic [15:0] address;
        longint first;
        real start;
        int performed;
        int lost;
        write_register(TABLE_ADDR, 16'd77);
        expect_register(ID, 16'h5C01, "ID");
        performed = 0;
        lost = 0;
        for (int step = 0; step < steps; step++) begin
            address = 16'(model.table_address);
            first = ring_push(header_of(0, 0, TABLE_ADDR), 16'h0000, 16'h0000);
            wait (ring_sent > first);
            start = ring_time_log[int'(first % 256)];
            #(start + step * spacing - $realtime);
            reset_ring_for(4 * ring_period);

            // RESULT in the first cycle after the reset
            do begin
                first = ring_push(header_of(0, 0, RESULT), 16'h0000, 16'h0000);
                wait (ring_done > first + 2);
                if (ring_flags(first) != 3'b000 && ring_flags(first) != 3'b111)
                    fail($sformatf("partial frame after a ring reset (flags %b)", ring_flags(first)));
            end while (ring_flags(first) != 3'b111);
            value = ring_answer(first, 1);
            note($sformatf("ring reset at %0.1f ns into a read: RESULT %h", step * spacing, value));
            require(value == 16'h5C01 || value == address,
                    $sformatf("RESULT after a ring reset at offset %0.1f ns in a read: %h, expected 5c01 or %h",
                              step * spacing, value, address));
            if (value == address)
                performed++;
            else
                lost++;
            ring_guard();
            write_register(TABLE_ADDR, 16'((step * 5 + 3) % 256));
            check_register(TABLE_ADDR, "read after a ring reset");
            expect_register(ID, 16'h5C01, "ID after a ring reset");
        end
        note($sformatf("ring reset in a read at %0.1f ns: %0d returned, %0d not returned", ring_period, performed,
                       lost));
        require(performed > 0 && lost > 0, "the read sweep did not cover both ends of the handshake");
    endtask

    task automatic test_ring_reset();
        longint first;
        int written;
        set_lines(512.3, 30.0);
        add_line(3, 400.0);
        add_line(17, 300.0);
        ring_period = 7.1;
        power_on();
        write_register(TURN_NOMINAL, 16'd512);
        for (int b = 0; b < 256; b++)
            table_image[b] = coef_word(random_range(600, 1000), random_range(-200, 200), 0, 0,
                                       random_range(-4000, 4000), 1);
        load_standby(bunch_count(512));
        swap_idle();
        for (int b = 0; b < 256; b++)
            table_image[b] = coef_word(b, 0, 0, 0, 0, 0);
        load_standby(bunch_count(512));
        start_run();
        ring_period = 40.0;
        wait_cycles(60);

        // Ring reset alone in traffic
        note("ring reset alone");
        reset_ring_for(4 * ring_period);
        ring_guard();
        check_register(ID, "first access after a ring reset");
        check_register(CONTROL, "core registers kept through a ring reset");
        check_register(DELAY, "core registers kept through a ring reset");

        // Ring reset in the middle of a long frame for another node
        note("ring reset in the middle of a passing frame");
        first = ring_push(header_of(1, 3, SCRATCH), 16'h1234, 16'h0000);
        for (int word = 0; word < 9; word++)
            ring_queue.insert(ring_queue.size() - 1, {1'b1, 16'hF000 | 16'(word)});
        wait (ring_sent > first + 2);
        @(posedge ring_clk);
        #(ring_period / 4);
        require(ring_out_frame, "the frame was not on ring_out_frame before the reset");
        fork
            reset_ring_for(4 * ring_period);
            repeat (16) begin
                @(posedge ring_clk);
                #(0.1);
                if (ring_out_frame)
                    fail("a word of a frame that arrived during or after a ring reset came out");
            end
        join
        require(ring_done > first + 12, "the frame had not passed when the check ended");
        ring_guard();
        check_register(SCRATCH, "a frame for another node cut by a ring reset");

        // Sweeps at the nominal ring period
        write_register(TABLE_DATA0, 16'h1234);
        write_register(TABLE_DATA3, 16'h8555);
        write_register(TABLE_ADDR, 0);
        write_register(SCRATCH, 16'h0000);
        ring_reset_write_sweep(sweep_steps, sweep_step);
        written = model.table_address;
        ring_reset_read_sweep(sweep_steps, sweep_step);

        // Sweeps with ring_clk faster than core_clk, where the core's acknowledge can outlast the ring reset.
        // Below about 5 ns, 4 ring cycles no longer cover a request still in the core's synchronizer.
        ring_period = fast_ring_period;
        wait_cycles(4);
        write_register(TABLE_ADDR, 16'(written));
        ring_reset_write_sweep(40, fast_ring_period * 1.1);
        written = model.table_address;
        ring_reset_read_sweep(40, fast_ring_period * 1.1);

        // Table words written by the sweeps
        write_register(TABLE_ADDR, 0);
        for (int address = 0; address < written + 2; address++) begin
            write_register(TABLE_CMD, 16'd2);
            check_register(TABLE_DATA0, "table word after a ring reset in TABLE_CMD");
            check_register(TABLE_DATA3, "table word after a ring reset in TABLE_CMD");
        end
        wait_cycles(100);
    endtask

    // Core accesses sent while the node sees the core in reset
    task automatic core_reset_refusals();
        logic [2:0] flags;
        logic [15:0] data_out;
        logic [15:0] status_out;
        longint first;
        expect_register(ID, 16'h5C01, "ID before a long core reset");
        note("core accesses during a long core reset");
        fork
            reset_core_for(160);
            begin
                wait (!core_rst_n);
                repeat (3) @(posedge ring_clk);
                ring_frame(header_of(1, 0, SCRATCH), 16'h5A01, 16'h0000, flags, data_out, status_out, first);
                require(flags == 3'b111 && status_out[1:0] == 2'b10,
                        $sformatf("SCRATCH write in a core reset: flags %b, status %b", flags, status_out[1:0]));
                ring_frame(header_of(0, 0, ID), 16'h0000, 16'h0000, flags, data_out, status_out, first);
                require(flags == 3'b111 && status_out[1:0] == 2'b10,
                        $sformatf("ID read in a core reset: flags %b, status %b", flags, status_out[1:0]));
                ring_frame(header_of(1, 0, TABLE_CMD), 16'd1, 16'h0000, flags, data_out, status_out, first);
                require(flags == 3'b111 && status_out[1:0] == 2'b10,
                        $sformatf("TABLE_CMD in a core reset: flags %b, status %b", flags, status_out[1:0]));
                ring_frame(header_of(0, 0, RESULT), 16'h0000, 16'h0000, flags, data_out, status_out, first);
                require(flags == 3'b111 && status_out[1:0] == 2'b00 && data_out == 16'h5C01,
                        $sformatf("RESULT read in a core reset: flags %b, data %h, status %b", flags, data_out,
                                  status_out[1:0]));
                require(!core_rst_n, "the frames outlasted the core reset");
            end
        join
        wait_cycles(4);
        check_register(SCRATCH, "SCRATCH after a write refused in a core reset");
        check_register(TABLE_ADDR, "TABLE_ADDR after a TABLE_CMD refused in a core reset");
    endtask

    // Core reset of minimum length that starts 1 to 5 ring cycles before a write's header arrives
    task automatic core_reset_header_sweep();
        logic [15:0] value;
        logic [15:0] written;
        logic [15:0] status_out;
        longint first;
        real sampled;
        real fall;
        real rise;
        int edges;
        bit accepted;
        string answer;
        int seen_late;
        int seen_early;
        seen_late = 0;
        seen_early = 0;
        for (int step = 0; step < 17; step++) begin
            written = 16'hD000 + 16'(step);

            // Queue idle words ahead of the frame, so that its header is sampled at a known edge
            @(negedge ring_clk);
            #(ring_period / 4);
            require(ring_queue.size() == 0, "ring traffic left over before a header sweep step");
            for (int word = 0; word < 6; word++)
                ring_queue.push_back({1'b0, 16'(random32(STREAM_RING))});
            first = ring_push(header_of(1, 0, SCRATCH), written, 16'h0000);
            sampled = $realtime - ring_period / 4 + 7.5 * ring_period;
            #(sampled - 15.0 - 10.0 * step - $realtime);
            fall = 0.0;
            rise = 0.0;
            fork
                reset_core_for(16);
                begin
                    wait (!core_rst_n);
                    fall = $realtime;
                    wait (core_rst_n);
                    rise = $realtime;
                end
            join
            wait (ring_done > first + 2);
            require(ring_time_log[int'(first % 256)] + ring_period / 2 - sampled < 0.01
                        && ring_time_log[int'(first % 256)] + ring_period / 2 - sampled > -0.01,
                    "the header left at another edge than planned");
            require(ring_flags(first) == 3'b111, $sformatf("partial frame (flags %b)", ring_flags(first)));

            // Count the ring edges from the fall of core_rst_n to the header, that one included
            edges = int'($floor((sampled - fall) / ring_period)) + 1;
            status_out = ring_answer(first, 2);
            accepted = status_out[1:0] == 2'b01;
            require(accepted || status_out[1:0] == 2'b10,
                    $sformatf("write in a core reset answered with status %b", status_out[1:0]));
            if (edges >= 3 && sampled < rise) begin
                seen_late++;
                require(!accepted, $sformatf("a write whose header came at ring edge %0d of a core reset was accepted",
                                             edges));
            end
            if (edges <= 2)
                seen_early++;
            if (accepted)
                poll_result(value);
            read_register(SCRATCH, value);
            answer = accepted ? "accepted" : "refused";
            note($sformatf("core reset %0.1f ns before a header (ring edge %0d of the reset): %s, SCRATCH %h",
                           sampled - fall, edges, answer, value));
            if (accepted)
                require(value == written, $sformatf("a write accepted at ring edge %0d of a core reset left %h",
                                                    edges, value));
            else
                require(value == 16'h0000, $sformatf("a refused write left SCRATCH %h", value));
            model.scratch = value;
        end
        require(seen_late > 0 && seen_early > 0, "the header sweep did not reach both sides of the node's view");
    endtask

    // Read a standby row through the staging word
    task automatic read_standby(int address, output logic [63:0] word);
        write_register(TABLE_ADDR, 16'(address));
        write_register(TABLE_CMD, 16'd2);
        for (int part = 0; part < 4; part++)
            read_register(TABLE_DATA0 + part, model.staging[part]);
        word = {model.staging[3], model.staging[2], model.staging[1], model.staging[0]};
    endtask

    // Compare the standby rows that a turn reaches with the model
    task automatic check_standby(int count, string what);
        logic [63:0] word;
        int wrong;
        wrong = 0;
        for (int b = 0; b < count; b++) begin
            read_standby(b, word);
            if (word !== model.coef_table[!model.active_table][b]) begin
                wrong++;
                fail($sformatf("%s: standby table %0d row %0d holds %h, model %h", what, !model.active_table, b, word,
                               model.coef_table[!model.active_table][b]));
            end
        end
        note($sformatf("%s: %0d standby rows of table %0d compared, %0d wrong", what, count, !model.active_table,
                       wrong));
    endtask

    // Core resets at random points of a cycle during table reads and standby writes
    // Slot reads of the active table run in every other cycle, so each reset meets one or falls between two. A
    // standby command is performed 110 to 160 ns after its header at a 40 ns ring_clk, and its pins are on the
    // table in the cycle after that, so about one reset in six lands on them.
    task automatic table_reset_sweep(int steps);
        logic [15:0] value;
        logic [63:0] written;
        logic [63:0] found;
        logic [63:0] previous_word;
        logic [15:0] command;
        longint first;
        real delay;
        int address;
        int kept;
        int dropped;
        note($sformatf("%0d core resets at random points of a cycle in table accesses", steps));
        kept = 0;
        dropped = 0;
        for (int step = 0; step < steps; step++) begin
            command = step % 2 == 0 ? 16'd1 : 16'd2;
            address = random_range(1, bunch_count(512) - 1);
            written = coef_word(random_range(-1000, 1000), random_range(-200, 200), random_range(-50, 50), 0,
                                random_range(-4000, 4000), 1);
            previous_word = model.coef_table[!model.active_table][address];
            write_register(TABLE_ADDR, 16'(address));
            for (int part = 0; part < 4; part++)
                write_register(TABLE_DATA0 + part, written[16 * part +: 16]);
            first = ring_push(header_of(1, 0, TABLE_CMD), command, 16'h0000);
            wait (ring_sent > first);
            delay = ring_time_log[int'(first % 256)] + 110.0 + real'(random_range(0, 50000)) / 1000.0 - $realtime;
            reset_core_after(delay, 16);
            note($sformatf("core reset %0.3f ns after a core_clk rising edge, in TABLE_CMD %0d to row %0d",
                           reset_phase, command, address));
            wait (ring_done > first + 2);
            require(ring_flags(first) == 3'b111 && ring_answer(first, 2) == 16'h0001,
                    $sformatf("TABLE_CMD %0d before a core reset not accepted (status %h)", command,
                              ring_answer(first, 2)));
            poll_result(value);

            // A command still requested after the reset is acknowledged but not performed
            check_register(TABLE_ADDR, "TABLE_ADDR after a core reset in a table command");
            for (int part = 0; part < 4; part++)
                check_register(TABLE_DATA0 + part, "staging word after a core reset in a table command");
            read_register(STATUS, value);

            // Check that the row holds the old word, or the new one after a write
            read_standby(address, found);
            if (command == 1 && found === written) begin
                kept++;
                model.coef_table[!model.active_table][address] = written;
            end else begin
                require(found === previous_word, $sformatf("standby row %0d holds %h after a core reset in TABLE_CMD %0d, expected %h%s",
                                                    address, found, command, previous_word,
                                                    command == 1 ? " or the written word" : ""));
                if (command == 1) begin
                    dropped++;
                    require(value[5], $sformatf("TABLE_CMD 1 to row %0d dropped after a core reset left DROPPED clear",
                                                address));
                end
            end
            if (command == 2)
                require(!value[5], "a TABLE_CMD 2 around a core reset set DROPPED");
            model.write_dropped = value[5];
            check_register(STATUS, "STATUS after a core reset in a table command");
            read_standby(0, found);
            require(found === model.coef_table[!model.active_table][0],
                    $sformatf("standby row 0 holds %h after a core reset in TABLE_CMD %0d to row %0d, expected %h",
                              found, command, address, model.coef_table[!model.active_table][0]));
        end
        note($sformatf("core resets in table commands: %0d writes kept, %0d dropped after the reset", kept, dropped));
        require(kept > 0, "no standby write survived the resets");
        require(dropped > 0, "no standby write was still requested after a reset");
    endtask

    // Check the table registers after a core reset that met a TABLE_CMD write
    task automatic check_after_replay(string what);
        logic [63:0] found;
        check_register(TABLE_ADDR, what);
        for (int part = 0; part < 4; part++)
            check_register(TABLE_DATA0 + part, what);
        check_register(STATUS, what);
        read_standby(0, found);
        require(found === model.coef_table[1][0], $sformatf("%s: row 0 of table 1 holds %h, expected %h", what, found,
                                                            model.coef_table[1][0]));
    endtask

    // TABLE_CMD writes whose request is still high when a core reset ends
    // Table 1 is active when the write is sent and standby after the reset, so a write replayed on the cleared
    // TABLE_ADDR and staging word would land in its row 0.
    task automatic table_command_replay();
        logic [63:0] word;
        logic [63:0] found;
        logic [15:0] value;
        longint first;
        real request_time;
        word = 64'h9A5C_0F0F_1234_0ABC;
        if (model.active_table == 0)
            swap_idle();
        require(model.coef_table[1][0] != 0, "row 0 of table 1 holds no known word");

        // Reset before the request reaches the core
        note("core reset 7.5 ns after the ring edge that takes the data word of a TABLE_CMD write");
        write_register(TABLE_ADDR, 16'd165);
        for (int part = 0; part < 4; part++)
            write_register(TABLE_DATA0 + part, word[16 * part +: 16]);
        first = ring_push(header_of(1, 0, TABLE_CMD), 16'd1, 16'h0000);
        wait (ring_sent > first + 1);
        #(ring_time_log[int'((first + 1) % 256)] + ring_period / 2 + 7.5 - $realtime);
        reset_core_after(0.0, 16);
        wait (ring_done > first + 2);
        require(ring_flags(first) == 3'b111 && ring_answer(first, 2) == 16'h0001,
                $sformatf("TABLE_CMD sent before the core reset not accepted (status %h)", ring_answer(first, 2)));
        poll_result(value);
        model.write_dropped = 1;
        check_after_replay("TABLE_CMD whose request met a core reset");

        // Reset after the row is written, before the ring samples the acknowledge
        swap_idle();
        note("core reset after the core performed a TABLE_CMD write, before the ring saw the acknowledge");
        write_register(TABLE_ADDR, 16'd165);
        for (int part = 0; part < 4; part++)
            write_register(TABLE_DATA0 + part, word[16 * part +: 16]);
        push_clear_of_core(header_of(1, 0, TABLE_CMD), 16'd1, first, request_time);

        // Drop the reset 2 ns after the edge that writes the row, the fourth after the request rises
        #(request_time - $realtime);
        repeat (4) @(posedge core_clk);
        #(2.0);
        require($realtime < request_time + ring_period - 1.0, "the core reset falls after the ring samples the acknowledge");
        reset_core_after(0.0, 16);
        wait (ring_done > first + 2);
        require(ring_flags(first) == 3'b111 && ring_answer(first, 2) == 16'h0001,
                $sformatf("TABLE_CMD performed before the core reset not accepted (status %h)", ring_answer(first, 2)));
        poll_result(value);
        model.write_dropped = 1;
        model.coef_table[0][165] = word;
        check_after_replay("TABLE_CMD performed before a core reset");

        // Read the written row with table 0 on standby
        swap_idle();
        read_standby(165, found);
        require(found === word, $sformatf("row 165 of table 0 holds %h after a write performed before a core reset, written %h",
                                          found, word));
        swap_idle();
        write_register(CONTROL, CLEAR);
    endtask

    // Core reset in each cycle of a ring write and a ring read
    task automatic test_core_reset();
        logic [15:0] value;
        logic [63:0] word;
        logic [15:0] status_out;
        longint first;
        real start;
        int address;
        int performed_after;
        int performed_before;
        int refused;
        bit written_before;
        string outcome;
        set_lines(512.3, 30.0);
        add_line(3, 400.0);
        add_line(17, 300.0);
        ring_period = 7.1;
        power_on();
        write_register(TURN_NOMINAL, 16'd512);
        for (int b = 0; b < 256; b++)
            table_image[b] = coef_word(random_range(600, 1000), random_range(-200, 200), 0, 0,
                                       random_range(-4000, 4000), 1);
        table_image[0] = 64'h8005_0040_0300_2001;
        load_standby(bunch_count(512));
        swap_idle();
        for (int b = 0; b < 256; b++)
            table_image[b] = coef_word(random_range(-1000, -600), random_range(-200, 200), 0, 0,
                                       random_range(-4000, 4000), b % 5 != 2);
        load_standby(bunch_count(512));
        start_run();
        ring_period = 40.0;
        wait_turns(2);

        // Core reset alone in traffic
        note("core reset alone");
        reset_core_for(16);
        wait_cycles(2);
        check_register(CONTROL, "RUN after a core reset");
        check_register(STATUS, "STATUS after a core reset");
        check_register(TURN_NOMINAL, "TURN_NOMINAL after a core reset");
        core_reset_refusals();
        core_reset_header_sweep();
        table_command_replay();
        write_register(TURN_NOMINAL, 16'd512);
        start_run();
        wait_turns(2);
        require(model.active_table == 0, "the model did not return to table 0");

        // Writes: TABLE_CMD on even steps, SCRATCH on odd steps
        performed_after = 0;
        performed_before = 0;
        refused = 0;
        written_before = 0;
        for (int step = 0; step < sweep_steps; step++) begin
            address = 10 + step;
            if (step % 2 == 0) begin
                write_register(TABLE_ADDR, 16'(address));
                write_register(TABLE_DATA0, 16'hC000 + 16'(step));
                first = ring_push(header_of(1, 0, TABLE_CMD), 16'd1, 16'h0000);
            end else begin
                first = ring_push(header_of(1, 0, SCRATCH), 16'hB001 + 16'(step << 2), 16'h0000);
            end
            wait (ring_sent > first);
            start = ring_time_log[int'(first % 256)];
            #(start + step * sweep_step - $realtime);
            reset_core_for(16);

            // Access in the first cycle after the reset
            write_register(TURN_NOMINAL, 16'(1000 + step));
            wait (ring_done > first + 2);
            status_out = ring_answer(first, 2);
            if (ring_flags(first) != 3'b111 || status_out[1:0] != 2'b01) begin
                note($sformatf("core reset at %0.0f ns: the write was refused", step * sweep_step));
                refused++;
                continue;
            end
            if (step % 2 == 0) begin
                check_register(TABLE_ADDR, $sformatf("TABLE_ADDR after a core reset at %0.0f ns into TABLE_CMD",
                                                     step * sweep_step));
                read_register(STATUS, value);

                // Find whether the write reached its row before the reset
                // A write still requested after the reset is acknowledged without a write and sets DROPPED.
                read_standby(address, word);
                outcome = word === {48'd0, 16'hC000 + 16'(step)} ? "written" : "unchanged";
                note($sformatf("core reset at %0.0f ns into TABLE_CMD: row %0d %s, DROPPED %0d", step * sweep_step,
                               address, outcome, value[5]));
                if (word === {48'd0, 16'hC000 + 16'(step)}) begin
                    performed_before++;
                    written_before = 1;
                    model.coef_table[1][address] = word;
                end else begin
                    performed_after++;
                    require(word === model.coef_table[1][address],
                            $sformatf("TABLE_CMD at core reset offset %0.1f ns: row %0d holds %h", step * sweep_step,
                                      address, word));
                    require(value[5], $sformatf("TABLE_CMD at core reset offset %0.1f ns dropped with DROPPED clear",
                                                step * sweep_step));
                    require(!written_before, $sformatf("TABLE_CMD at core reset offset %0.1f ns dropped after a reset at an earlier offset kept one",
                                                       step * sweep_step));
                end
                model.write_dropped = value[5];
            end else begin
                read_register(SCRATCH, value);
                require(value == 0 || value == 16'hB001 + 16'(step << 2),
                        $sformatf("SCRATCH write at core reset offset %0.1f ns: read %h", step * sweep_step, value));
                note($sformatf("core reset at %0.0f ns into a SCRATCH write: SCRATCH %h", step * sweep_step, value));
                if (value == 0)
                    performed_before++;
                else
                    performed_after++;
                model.scratch = value;
            end
            check_register(CONTROL, "CONTROL after a core reset in a write");
        end
        note($sformatf("core reset in a write: %0d acknowledged after the reset, %0d performed before, %0d refused",
                       performed_after, performed_before, refused));
        require(performed_after > 0 && performed_before > 0, "the sweep did not cover both ends of the handshake");

        // Reads of SCRATCH
        performed_after = 0;
        performed_before = 0;
        for (int step = 0; step < sweep_steps; step++) begin
            write_register(SCRATCH, 16'h7000 + 16'(step));
            first = ring_push(header_of(0, 0, SCRATCH), 16'h0000, 16'h0000);
            wait (ring_sent > first);
            start = ring_time_log[int'(first % 256)];
            #(start + step * sweep_step - $realtime);
            reset_core_for(16);
            wait (ring_done > first + 2);
            status_out = ring_answer(first, 2);
            poll_result(value);
            note($sformatf("core reset at %0.0f ns into a read: status %b, RESULT %h", step * sweep_step,
                           status_out[1:0], value));
            if (status_out[1:0] != 2'b01)
                continue;
            require(value == 0 || value == 16'h7000 + 16'(step),
                    $sformatf("read at core reset offset %0.1f ns returned %h, expected 0 or %h",
                              step * sweep_step, value, 16'h7000 + step));
            if (value == 0)
                performed_after++;
            else
                performed_before++;
        end
        note($sformatf("core reset in a read: %0d performed on the reset state, %0d returned before", performed_after,
                       performed_before));
        require(performed_after > 0 && performed_before > 0, "the read sweep did not cover both ends of the handshake");

        // Core resets in table commands, with both tables read back and used afterwards
        table_reset_sweep(24);
        ring_period = 7.1;
        write_register(TURN_NOMINAL, 16'd512);
        check_standby(bunch_count(512), "after the core resets in table commands");
        require(dut_nonzero > 0, "no traffic before the sweep");
        start_run();
        wait_turns(3);
        write_register(CONTROL, RUN | SWAP);
        wait_turns(2);
        check_register(STATUS, "after a swap to the table written in the resets");
        wait_turns(2);
        check_standby(bunch_count(512), "table active during the core resets");
    endtask

    // Trim range: trims at both ends and a drift past them
    task automatic test_trim_range();
        logic [15:0] value;
        set_lines(1024.0, 20.0);
        add_line(2, 500.0);
        add_line(29, 400.0);
        marker_jitter = 2;
        power_on();
        write_register(TURN_NOMINAL, 16'd1024);
        for (int b = 0; b < 256; b++)
            table_image[b] = coef_word(1024, 0, 0, 0, ((b * 29) % 25 - 12) * 1024, 1);
        load_standby(bunch_count(1024));
        swap_idle();
        start_run();
        wait_turns(4);
        wait_quiet(200);
        check_register(STATUS, "CLIP clear with trims inside the range");

        // Extreme trims
        for (int b = 0; b < 256; b++)
            case (b % 4)
                0: table_image[b] = coef_word(1024, 0, 0, 0, 16383, 1);
                1: table_image[b] = coef_word(1024, 0, 0, 0, -16384, 1);
                2: table_image[b] = coef_word(1024, 0, 0, 0, 16383 - (b % 7) * 40, 1);
                default: table_image[b] = coef_word(1024, 0, 0, 0, -16384 + (b % 7) * 40, 1);
            endcase
        load_standby(bunch_count(1024));
        wait_quiet(200);
        write_register(CONTROL, RUN | SWAP);
        wait_turns(8);
        wait_quiet(200);
        check_register(STATUS, "CLIP after trims at the ends of the range");
        require(model.clip, "the model never clipped k");
        require(model.clips_high > 0 && model.clips_low > 0, "k was not clipped at both ends");

        // Back to trims inside the range, then CLEAR
        wait_quiet(200);
        write_register(CONTROL, RUN | SWAP);
        wait_turns(2);
        wait_quiet(200);
        write_register(CONTROL, RUN | CLEAR);
        wait_turns(1);
        wait_quiet(200);
        check_register(STATUS, "CLIP after CLEAR");
        read_register(STATUS, value);
        require(!value[4], "CLIP still set after CLEAR");
    endtask

    // Delay range: settings 0 and 510, a write of 511, changes in traffic
    task automatic test_delay_range();
        set_lines(512.3, 40.0);
        add_line(3, 400.0);
        add_line(17, 300.0);
        add_line(61, 200.0);
        ring_period = 7.3;
        power_on();
        write_register(TURN_NOMINAL, 16'd512);
        for (int b = 0; b < 256; b++)
            table_image[b] = coef_word(random_range(500, 1000), random_range(-300, 300), 0, 0,
                                       random_range(-3000, 3000), b % 7 != 3);
        load_standby(bunch_count(512));
        swap_idle();
        start_run();
        wait_turns(3);
        set_delay(510);
        wait_cycles(1200);
        set_delay(511);
        expect_register(DELAY, 16'd510, "a write of 511");
        wait_cycles(300);
        set_delay(0);
        wait_cycles(400);
        set_delay(257);
        wait_cycles(600);
        set_delay(3);
        wait_cycles(300);
        set_delay(509);
        wait_cycles(700);
        check_register(DELAY, "delay setting");
    endtask

    // Swap request whose header leaves a chosen ring edge before the lead turn start. Returns the header's offset
    // from the lead turn start and 0 if the request took effect there, 1 if it waits for the next one. With a
    // request already pending, 0 means that the second request had no further effect.
    task automatic swap_near_lead(int edges, bit pending, output real offset, output int outcome);
        logic [15:0] value;
        longint first;
        longint lead_cycle;
        real lead_time;
        bit table_before;
        bit swapped;

        // Start early in a turn
        while (model.lead_position != 24)
            @(negedge core_clk);
        table_before = model.active_table;
        if (pending)
            write_register(CONTROL, SWAP);
        @(negedge core_clk);
        lead_cycle = model.cycle + model.cycles_to_lead_start();
        lead_time = $realtime + (real'(lead_cycle - model.cycle) - 0.5) * core_period;

        // Send the request from the chosen ring edge
        require(lead_time - 120.0 > $realtime, "too little time left before the lead turn start");
        #(lead_time - 120.0 - $realtime);
        @(negedge ring_clk);
        repeat (edges) @(negedge ring_clk);
        #(ring_period / 4);
        require(ring_queue.size() == 0, "ring traffic left over before a swap request");
        first = ring_push(header_of(1, 0, CONTROL), SWAP, 16'h0000);
        wait (ring_done > first + 2);
        offset = ring_time_log[int'(first % 256)] - lead_time;
        require(ring_flags(first) == 3'b111 && ring_answer(first, 2) == 16'h0001,
                "a swap request near the lead turn start was not accepted");
        poll_result(value);

        // Read STATUS after the lead turn start
        while (model.cycle < lead_cycle + 24)
            @(negedge core_clk);
        read_register(STATUS, value);
        swapped = value[2] != table_before;
        outcome = value[3];
        if (pending) begin
            require(swapped, "the pending swap did not happen at the lead turn start");
        end else begin
            require(swapped != value[3], $sformatf("swap request %0.1f ns from the lead turn start: STATUS %h, table %0d",
                                                   offset, value, table_before));
            if (swapped) begin
                model.active_table = !model.active_table;
                model.swaps++;
            end
        end
        if (value[3])
            model.swap_pending = 1;

        // Read it again after the next lead turn start
        lead_cycle = model.cycle + model.cycles_to_lead_start();
        while (model.cycle < lead_cycle + 24)
            @(negedge core_clk);
        check_register(STATUS, "one turn after a swap request near the lead turn start");
    endtask

    // Swap requests swept over the cycles around a lead turn start
    // RUN stays 0, so every turn is exactly TN / 4 = 128 cycles, and ring_clk at 0.8 core_clk periods fits 160 ring
    // cycles into a turn. Every turn then has the same ring edges around its lead turn start, and a request sent one
    // ring edge later reaches the core in the same or the next cycle, never two cycles later.
    task automatic swap_sweep();
        real offsets [40];
        int outcomes [40];
        real offset;
        int outcome;
        int flip;
        int pending_edges [3];
        string answer;
        write_register(TURN_NOMINAL, 16'd512);
        ring_period = core_period * 0.8;
        wait_cycles(600);

        // One request a turn, one ring edge later each time
        flip = -1;
        for (int edges = 0; edges < 40 && (flip < 0 || edges <= flip + 2); edges++) begin
            swap_near_lead(edges, 0, offsets[edges], outcomes[edges]);
            answer = outcomes[edges] == 0 ? "first" : "second";
            note($sformatf("swap request %0.1f ns from the lead turn start: swap at the %s lead turn start",
                           offsets[edges], answer));
            if (flip < 0 && outcomes[edges] == 1)
                flip = edges;
            if (flip >= 0)
                require(outcomes[edges] == 1, "a later swap request took effect at an earlier lead turn start");
        end
        require(flip > 0, "the sweep did not straddle the lead turn start");
        require(offsets[flip] - offsets[flip - 1] < core_period, "the sweep stepped over a core cycle");

        // The request one edge after the last early one is performed in the cycle of the lead turn start. Repeat
        // the edges around it with a swap already pending.
        pending_edges = '{flip - 1, flip, flip + 2};
        for (int index = 0; index < 3; index++) begin
            swap_near_lead(pending_edges[index], 1, offset, outcome);
            answer = outcome == 0 ? "no further effect" : "swap at the second lead turn start";
            note($sformatf("second swap request %0.1f ns from the lead turn start: %s", offset, answer));
            require(offset - offsets[pending_edges[index]] < 0.01 && offset - offsets[pending_edges[index]] > -0.01,
                    "the ring edges moved against the lead turn start");
            require(outcome == (index == 2),
                    $sformatf("second swap request %0.1f ns from the lead turn start: outcome %0d", offset, outcome));
        end
        ring_period = 7.3;
    endtask

    // Table swap: mid-turn request, second request, standby writes that meet a swap
    task automatic test_table_swap();
        logic [15:0] value;
        logic [15:0] address;
        longint first;
        longint lead_cycle;
        int dropped;
        int into_standby;
        int writes;
        int kept;
        int after_swap;
        int swaps_at_start [64];
        int swaps_at_end [64];
        logic [63:0] word;
        logic [63:0] found;
        logic [63:0] old_active;
        int offset;
        int step;
        int swaps_before;
        set_lines(1023.7, 30.0);
        add_line(2, 400.0);
        add_line(19, 300.0);
        ring_period = 7.3;
        power_on();
        swap_sweep();
        swaps_before = model.swaps;
        write_register(TURN_NOMINAL, 16'd1024);
        for (int b = 0; b < 256; b++)
            table_image[b] = coef_word(400 + 4 * b, 100, -50, 25, (b % 13 - 6) * 700, b % 6 != 1);
        load_standby(bunch_count(1024));
        swap_idle();
        for (int b = 0; b < 256; b++)
            table_image[b] = coef_word(-300 - 3 * b, 300, 80, -40, (b % 5 - 2) * 1500, b % 4 != 2);
        load_standby(bunch_count(1024));
        start_run();
        wait_turns(2);

        // Swap requested mid-turn
        wait_quiet(100);
        write_register(CONTROL, RUN | SWAP);
        read_register(STATUS, value);
        require(value[3] == 1 && value[2] == model.active_table,
                $sformatf("STATUS %h while a swap is pending, expected pending and table %0d", value, model.active_table));
        wait_turns(2);
        wait_quiet(100);
        check_register(STATUS, "after a mid-turn swap");
        require(model.swaps == swaps_before + 2, "the model did not swap mid-run");

        // Second request while one is pending
        wait_quiet(100);
        write_register(CONTROL, RUN | SWAP);
        write_register(CONTROL, RUN | SWAP);
        check_register(STATUS, "two requests pending");
        wait_turns(2);
        wait_quiet(100);
        check_register(STATUS, "after two requests");
        require(model.swaps == swaps_before + 3, "two requests gave more than one swap");

        // Standby writes around the lead turn start, closing in on the cycle of the swap
        dropped = 0;
        into_standby = 0;
        offset = -24;
        step = 8;
        for (int attempt = 0; attempt < 8; attempt++) begin
            word = coef_word(-1500 + attempt, 0, 900, 0, 5000 - attempt * 999, 1);
            wait_quiet(140);
            write_register(TABLE_ADDR, 16'd127);
            for (int part = 0; part < 4; part++)
                write_register(TABLE_DATA0 + part, word[16 * part +: 16]);
            write_register(CONTROL, RUN | SWAP);
            old_active = model.coef_table[model.active_table][127];
            lead_cycle = model.cycle + model.cycles_to_lead_start();
            while (model.cycle < lead_cycle + offset)
                @(negedge core_clk);
            first = ring_push(header_of(1, 0, TABLE_CMD), 16'd1, 16'h0000);
            wait (ring_done > first + 2);
            require(ring_answer(first, 2) == 16'h0001, "TABLE_CMD near the swap was not accepted");
            poll_result(value);
            while (model.cycle <= lead_cycle)
                @(negedge core_clk);
            require(model.swaps == swaps_before + 4 + attempt, "the swap did not happen at the lead turn start");

            // Find whether the write was dropped or reached the new standby table
            read_register(STATUS, value);
            read_register(TABLE_ADDR, address);
            read_standby(127, found);
            note($sformatf("TABLE_CMD %0d cycles from the lead turn start: STATUS %h, TABLE_ADDR %0d", offset, value,
                           address));
            if (value[5]) begin
                dropped++;
                require(address == 127, $sformatf("a dropped write moved TABLE_ADDR to %0d", address));
                require(found === old_active, $sformatf("a dropped write changed standby row 127 to %h", found));
                write_register(CONTROL, RUN | CLEAR);
                check_register(STATUS, "after CLEAR of a dropped write");
                if (step > 1 && into_standby > 0)
                    step = step / 2;
                offset = offset + step;
            end else begin
                into_standby++;
                require(address == 128, $sformatf("a standby write left TABLE_ADDR at %0d", address));
                require(found === word, $sformatf("standby row 127 holds %h after the swap, written %h, old %h", found,
                                                  word, old_active));
                model.coef_table[!model.active_table][127] = word;
                if (step > 1 && dropped > 0)
                    step = step / 2;
                offset = offset - step;
            end
            require(model.lead_position < 250, "the bench resolved the standby write too late");
            wait_turns(1);
        end
        note($sformatf("standby writes at the swap: %0d dropped while the swap was pending, %0d into the new standby",
                       dropped, into_standby));
        require(dropped > 0 && into_standby > 0, "the writes did not straddle the swap");

        // Flag a write while a swap is pending, with no lead turn start in between
        wait_quiet(150);
        write_register(TABLE_ADDR, 16'd5);
        write_register(CONTROL, RUN | SWAP);
        write_register(TABLE_CMD, 16'd1);
        check_register(STATUS, "standby write while a swap is pending");
        check_register(TABLE_ADDR, "TABLE_ADDR after a dropped write");
        wait_turns(2);
        check_register(STATUS, "dropped-write flag one swap later");
        write_register(CONTROL, RUN | CLEAR);
        check_register(STATUS, "after CLEAR");

        // Load the next set as soon as the swap is requested, without polling
        for (int b = 0; b < 256; b++)
            table_image[b] = coef_word(200 + 5 * b, -150, 60, 30, (b % 7 - 3) * 1100, b % 9 != 4);
        load_standby(bunch_count(1024));
        wait_quiet(200);
        swaps_before = model.swaps;
        write_register(CONTROL, RUN | SWAP);
        write_register(TABLE_ADDR, 16'd0);
        write_register(TABLE_DATA0 + 1, 16'h0BAD);
        writes = 0;
        after_swap = 0;
        while (writes < 64 && after_swap < 4) begin
            write_register(TABLE_DATA0, 16'hD000 + 16'(writes));
            swaps_at_start[writes] = model.swaps;
            core_access(1, TABLE_CMD, 16'd1, value);
            swaps_at_end[writes] = model.swaps;
            if (swaps_at_start[writes] != swaps_before)
                after_swap++;
            writes++;
        end
        wait_cycles(8);

        // Rows 0 up hold the writes performed after the swap, in order
        read_register(TABLE_ADDR, address);
        kept = int'(address);
        note($sformatf("%0d standby writes sent after the swap request, %0d kept", writes, kept));
        for (int index = 0; index < writes; index++) begin
            if (swaps_at_end[index] == swaps_before)
                require(index < writes - kept, $sformatf("write %0d, done before the swap, was kept", index));
            if (swaps_at_start[index] != swaps_before)
                require(index >= writes - kept, $sformatf("write %0d, sent after the swap, was dropped", index));
        end
        require(kept < writes, "no standby write met the pending swap");
        model.write_dropped = kept < writes;
        model.table_address = kept;
        for (int row = 0; row < kept; row++)
            model.coef_table[!model.active_table][row] = {model.staging[3], model.staging[2], 16'h0BAD,
                                                          16'hD000 + 16'(writes - kept + row)};
        check_register(STATUS, "after writes that met a swap");
        check_standby(bunch_count(1024), "standby table after writes that met a swap");

        // Read back the table that went active, which must hold the first set alone
        write_register(CONTROL, RUN | SWAP | CLEAR);
        wait_turns(2);
        check_register(STATUS, "after the swap back");
        check_standby(bunch_count(1024), "table that was active after writes met its swap");
        wait_turns(1);
    endtask

    // Registers through the ring at the nominal ring period
    task automatic test_registers();
        logic [15:0] value;
        logic [2:0] flags;
        logic [15:0] data_out;
        logic [15:0] status_out;
        longint first;
        signal_kind = SIGNAL_NOISE;
        noise_amplitude = 800.0;
        power_on();

        // Reset values
        for (int address = 0; address < 16; address++)
            check_register(address, "reset value");
        expect_register(8'h10, 16'h0000, "unmapped address");
        expect_register(8'h7F, 16'h0000, "unmapped address");
        expect_register(8'hFE, 16'h0000, "unmapped address");
        expect_register(ID, 16'h5C01, "ID");

        // Read and write
        for (int address = TABLE_ADDR; address <= SCRATCH; address++) begin
            if (address == TABLE_CMD)
                continue;
            write_register(address, 16'hFFFF);
            check_register(address, "all ones");
            write_register(address, 16'hA5A5);
            check_register(address, "pattern");
            write_register(address, 16'h0000);
            check_register(address, "zero");
        end
        write_register(TURN_NOMINAL, 16'd100);
        check_register(TURN_NOMINAL, "TURN_NOMINAL below 512");
        write_register(TURN_NOMINAL, 16'd4095);
        check_register(TURN_NOMINAL, "TURN_NOMINAL above 2048");
        write_register(TURN_NOMINAL, 16'h1800);
        check_register(TURN_NOMINAL, "TURN_NOMINAL upper bits");
        write_register(TURN_NOMINAL, 16'd1234);
        check_register(TURN_NOMINAL, "TURN_NOMINAL");
        wait_cycles(4);
        check_register(TURN_LENGTH, "TURN_LENGTH follows TURN_NOMINAL while RUN is 0");
        write_register(DELAY, 16'd511);
        expect_register(DELAY, 16'd510, "a write of 511 to DELAY");
        write_register(DELAY, 16'hFFFF);
        check_register(DELAY, "DELAY upper bits");
        write_register(DELAY, 16'd300);
        check_register(DELAY, "DELAY");
        write_register(DELAY, 16'd0);

        // Read-only registers ignore writes
        for (int address = STATUS; address <= TURN_FRACTION; address++) begin
            write_register(address, 16'h5A5A);
            check_register(address, "read-only register after a write");
        end
        write_register(ID, 16'h0000);
        expect_register(ID, 16'h5C01, "ID after a write");
        write_register(8'h10, 16'h1234);
        write_register(8'hFE, 16'h4321);
        expect_register(8'h10, 16'h0000, "unmapped address after a write");
        check_register(SCRATCH, "SCRATCH after writes to unmapped addresses");

        // CONTROL fields
        write_register(CONTROL, RUN | CLEAR);
        check_register(CONTROL, "RUN set, CLEAR reads 0");
        check_register(TURN_LENGTH, "TURN_LENGTH kept while RUN is 1");
        write_register(TURN_NOMINAL, 16'd777);
        wait_cycles(4);
        check_register(TURN_LENGTH, "TURN_NOMINAL not used while RUN is 1");
        write_register(CONTROL, 16'h0000);
        wait_cycles(4);
        check_register(TURN_LENGTH, "TURN_NOMINAL used once RUN is 0");
        swap_idle();
        check_register(CONTROL, "swap done");
        check_register(STATUS, "table 1 active");

        // Table commands
        write_register(TABLE_ADDR, 16'd5);
        write_register(TABLE_DATA0, 16'h1111);
        write_register(TABLE_DATA0 + 1, 16'h2222);
        write_register(TABLE_DATA0 + 2, 16'h3333);
        write_register(TABLE_DATA0 + 3, 16'hC444);
        write_register(TABLE_CMD, 16'd1);
        check_register(TABLE_ADDR, "TABLE_ADDR after a table write");
        write_register(TABLE_CMD, 16'd0);
        write_register(TABLE_CMD, 16'd3);
        check_register(TABLE_ADDR, "TABLE_ADDR after commands that do nothing");
        check_register(TABLE_CMD, "TABLE_CMD reads 0");
        for (int part = 0; part < 4; part++)
            write_register(TABLE_DATA0 + part, 16'h0000);
        write_register(TABLE_ADDR, 16'd5);
        write_register(TABLE_CMD, 16'd2);
        for (int part = 0; part < 4; part++)
            check_register(TABLE_DATA0 + part, "table word read back");
        write_register(TABLE_ADDR, 16'd255);
        write_register(TABLE_CMD, 16'd1);
        check_register(TABLE_ADDR, "TABLE_ADDR wraps");

        // Write then read of one register, back to back
        for (int attempt = 0; attempt < 4; attempt++) begin
            first = ring_push(header_of(1, 0, SCRATCH), 16'h3C00 + 16'(attempt), 16'h0000);
            core_access(0, SCRATCH, 16'h0000, value);
            if (ring_flags(first) == 3'b111 && ring_answer(first, 2) == 16'h0001)
                model.scratch = 16'h3C00 + 16'(attempt);
            require(value == model.scratch, $sformatf("read after write returned %h, expected %h", value, model.scratch));
        end

        // Frames for other nodes
        for (int hop = 1; hop < 8; hop++) begin
            ring_frame(header_of(1, hop, SCRATCH), 16'h0F0F, 16'h0000, flags, data_out, status_out, first);
            require(flags == 3'b111 && data_out == 16'h0F0F && status_out == 16'h0000,
                    $sformatf("frame with hop %0d changed: flags %b data %h status %h", hop, flags, data_out, status_out));
        end
        check_register(SCRATCH, "SCRATCH after frames for other nodes");

        // RESULT, status pass-through and a long frame
        read_register(ID, value);
        ring_frame(header_of(0, 0, RESULT), 16'h0000, 16'hFFFC, flags, data_out, status_out, first);
        require(data_out == 16'h5C01 && status_out == 16'hFFFC,
                $sformatf("RESULT read gave data %h status %h", data_out, status_out));
        first = ring_push(header_of(0, 2, ID), 16'h1357, 16'h2468);
        ring_queue.insert(ring_queue.size() - 1, {1'b1, 16'hBEEF});
        wait (ring_done > first + 4);
        require(ring_out_log[int'((first + 3) % 256)] == {1'b1, 16'hBEEF}, "fourth word of a frame changed");
        wait_cycles(100);
    endtask

    // Both resets together from a running or random state
    task automatic test_resets_together();
        longint first;
        set_lines(512.3, 40.0);
        add_line(3, 400.0);
        add_line(17, 300.0);

        // Traffic before any reset
        checking = 0;
        core_rst_n = 1;
        ring_rst_n = 1;
        enable_markers();
        wait_cycles(200);
        first = ring_push(header_of(1, 0, SCRATCH), 16'h1111, 16'h0000);
        wait (ring_sent > first + 1);
        #(3.0);
        note("both resets from the start state");
        ring_monitor = 0;
        fork
            reset_core_for(16);
            reset_ring_for(4 * ring_period);
        join
        ring_guard();
        checking = 1;
        for (int address = 0; address < 16; address++)
            if (address != SCRATCH)
                check_register(address, "reset value after both resets");

        // Normal operation
        write_register(TURN_NOMINAL, 16'd512);
        ring_period = 7.3;
        for (int b = 0; b < 256; b++)
            table_image[b] = coef_word(random_range(500, 1000), random_range(-300, 300), 0, 0,
                                       random_range(-3000, 3000), 1);
        load_standby(bunch_count(512));
        swap_idle();
        ring_period = 40.0;
        start_run();
        set_delay(510);
        wait_turns(6);
        require(dut_nonzero > 0, "no traffic before the second reset");

        // Both resets in traffic, in a ring write
        first = ring_push(header_of(1, 0, DELAY), 16'd400, 16'h0000);
        wait (ring_sent > first + 2);
        #(11.0);
        note("both resets in traffic");
        fork
            reset_core_for(16);
            reset_ring_for(4 * ring_period);
        join
        set_delay(510);
        ring_guard();
        for (int address = 0; address < 16; address++)
            if (address != DELAY)
                check_register(address, "reset value after both resets");
        wait_cycles(600);
        write_register(TURN_NOMINAL, 16'd512);
        start_run();
        wait_turns(3);
    endtask

    // Saturation of the difference and of the DAC code, gate 0
    task automatic test_saturation();
        signal_kind = SIGNAL_FULL_SCALE;
        marker_period = 512.0;
        marker_origin = 37.0;
        ring_period = 7.3;
        power_on();
        write_register(TURN_NOMINAL, 16'd512);
        for (int b = 0; b < 256; b++)
            case (b % 4)
                0: table_image[b] = coef_word(1024, 0, 0, 0, 512, 1);
                1: table_image[b] = coef_word(2047, -2048, 2047, -2048, 512 + 1024 * (b % 3), 1);
                2: table_image[b] = coef_word(1024, 300, 0, 0, 512, 0);
                default: table_image[b] = coef_word(-2048, 2047, -2048, 2047, -3584, 1);
            endcase
        load_standby(bunch_count(512));
        swap_idle();
        start_run();
        wait_turns(5);
        require(model.difference_saturations_high > 0 && model.difference_saturations_low > 0,
                "the difference did not saturate at both ends");
        require(model.code_saturations_high > 0 && model.code_saturations_low > 0,
                "the DAC code did not saturate at both ends");
        require(model.gated_slots > 0, "no gated bunch");
    endtask

    // Run selection
    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("period_ns=%f", core_period))
            core_period = 8.51;
        random_state[STREAM_TEST] = 32'h9E3779B9 ^ (seed * 32'h01000193);
        random_state[STREAM_SIGNAL] = 32'h85EBCA6B ^ (seed * 32'h01000193);
        random_state[STREAM_RING] = 32'hC2B2AE35 ^ (seed * 32'h01000193);
        if (!$value$plusargs("ring_ns=%f", ring_period))
            ring_period = 6.9;
        sweep_steps = 44;
        sweep_step = 10.0;
        if (!$value$plusargs("fast_ring_ns=%f", fast_ring_period))
            fast_ring_period = 5.3;
        time_limit = 3.0e6;
        delay_window_end = -1;
        case (test_name)
            "registers", "ring_reset", "core_reset", "resets_together":
                ring_period = 40.0;
            default: ;
        endcase
        note($sformatf("run %s, seed %0d, core_clk %0.2f ns, ring_clk %0.2f ns", test_name, seed, core_period,
                       ring_period));
        case (test_name)
            "workload":        test_workload();
            "history_window":  test_history_window();
            "turn_timing":     test_turn_timing();
            "fractional_turn": test_fractional_turn();
            "ring_reset":      test_ring_reset();
            "core_reset":      test_core_reset();
            "trim_range":      test_trim_range();
            "delay_range":     test_delay_range();
            "table_swap":      test_table_swap();
            "registers":       test_registers();
            "resets_together": test_resets_together();
            "saturation":      test_saturation();
            default:           fail($sformatf("unknown run %s", test_name));
        endcase
        finish_run();
    end

endmodule
