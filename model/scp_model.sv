// SCP reference model

module scp_model #(
    parameter int INTERP_TAPS = 3
) (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic [47:0] adc_sample,
    input  logic        turn_marker,
    output logic [55:0] dac_code
);

    localparam int LEAD = 16;
    localparam int ACQUIRE = 0;
    localparam int CONFIRM = 1;
    localparam int LOCKED = 2;
    localparam int HISTORY = 4096;
    localparam int CODES = 1024;
    localparam int SLOTS = 64;

    // Core registers
    bit run;
    bit run_before;
    bit swap_pending;
    bit active_table;
    bit clip;
    bit write_dropped;
    int turn_nominal;
    int delay;
    int reject_count;
    int missing_count;
    int table_address;
    logic [15:0] staging [4];
    logic [15:0] scratch;

    // Coefficient tables, kept through reset
    logic [63:0] coef_table [2][256];

    // Turn tracker
    longint phase;
    longint turn_length;
    longint turn_current;
    longint turn_previous;
    int words_per_turn;
    int nominal_in_use;
    int stopped_cycles;
    int mode;
    int confirm_count;
    int rejections_in_row;
    bit marker_accepted;
    int lead_position;
    bit position_held;
    bit marker_before;
    bit marker_seen;
    bit marker_pending;
    longint marker_error;
    bit marker_in_range;

    // Slot words by data cycle
    bit slot_gate [SLOTS];
    bit slot_held [SLOTS];
    int slot_offset [SLOTS];
    int slot_taps [SLOTS][4];
    int slot_bunch [SLOTS];
    int slot_words [SLOTS];
    bit current_gate;
    int current_offset;
    int current_taps [4];
    int current_bunch;

    // Samples, differences and codes
    longint cycle;
    int sample_history [HISTORY];
    int difference_history [HISTORY];
    int code_history [CODES][4];
    int coefficient [1024][INTERP_TAPS];
    int tap_place [INTERP_TAPS];

    // Coverage counters
    int lead_starts;
    int last_lead_cycle;
    int turns_of [514];
    int held_cycles;
    int short_slots;
    int acquisitions;
    int locks;
    int swaps;
    int clips_high;
    int clips_low;
    int drift_crossings;
    int word_steps;
    int previous_word;
    int difference_saturations_high;
    int difference_saturations_low;
    int code_saturations_high;
    int code_saturations_low;
    int gated_slots;
    int nonzero_codes;

    function automatic longint clamp(longint value, longint low, longint high);
        if (value < low)
            return low;
        if (value > high)
            return high;
        return value;
    endfunction

    function automatic int sign_extend(longint value, int width);
        longint shifted;
        shifted = value << (64 - width);
        return int'(shifted >>> (64 - width));
    endfunction

    // Lagrange coefficients of every fraction
    function automatic void build_coefficients();
        longint distance [INTERP_TAPS];
        longint product;
        longint divisor;
        longint scale;
        int first;
        for (int i = 0; i < INTERP_TAPS; i++)
            tap_place[i] = i - (INTERP_TAPS - 1) / 2;
        for (int fraction = 0; fraction < 1024; fraction++) begin
            for (int i = 0; i < INTERP_TAPS; i++)
                distance[i] = fraction - 1024 * tap_place[i];
            for (int i = 0; i < INTERP_TAPS; i++) begin
                first = (i == 0) ? 1 : 0;
                product = distance[first];
                divisor = 1;
                for (int b = 0; b < INTERP_TAPS; b++) begin
                    if (b != i)
                        divisor = divisor * (tap_place[i] - tap_place[b]);
                    if (b != i && b != first)
                        product = (product * distance[b]) >>> 10;
                end
                scale = (131072 + (divisor < 0 ? -divisor : divisor)) / (2 * (divisor < 0 ? -divisor : divisor));
                if (divisor < 0)
                    scale = -scale;
                coefficient[fraction][i] = int'((product * scale) >>> 16);
            end
        end
    endfunction

    initial begin
        build_coefficients();
        cycle = 0;
        clear_counters();
        reset_core();
    end

    function automatic void clear_counters();
        lead_starts = 0;
        last_lead_cycle = 0;
        for (int i = 0; i <= 513; i++)
            turns_of[i] = 0;
        held_cycles = 0;
        short_slots = 0;
        acquisitions = 0;
        locks = 0;
        swaps = 0;
        clips_high = 0;
        clips_low = 0;
        drift_crossings = 0;
        word_steps = 0;
        previous_word = 0;
        difference_saturations_high = 0;
        difference_saturations_low = 0;
        code_saturations_high = 0;
        code_saturations_low = 0;
        gated_slots = 0;
        nonzero_codes = 0;
    endfunction

    // Reset values of the core
    function automatic void reset_core();
        run = 0;
        run_before = 0;
        swap_pending = 0;
        active_table = 0;
        clip = 0;
        write_dropped = 0;
        turn_nominal = 2048;
        delay = 0;
        reject_count = 0;
        missing_count = 0;
        table_address = 0;
        for (int i = 0; i < 4; i++)
            staging[i] = 0;
        scratch = 0;
        phase = 0;
        turn_length = 2048 * 1024;
        turn_current = turn_length;
        turn_previous = turn_length;
        words_per_turn = 512;
        nominal_in_use = 2048;
        stopped_cycles = 31;
        mode = ACQUIRE;
        confirm_count = 0;
        rejections_in_row = 0;
        marker_accepted = 0;
        lead_position = 0;
        position_held = 0;
        marker_before = 0;
        marker_seen = 0;
        marker_pending = 0;
        marker_error = 0;
        marker_in_range = 0;
        current_gate = 0;
        current_offset = 0;
        current_bunch = 0;
        for (int t = 0; t < 4; t++)
            current_taps[t] = 0;
        for (int s = 0; s < SLOTS; s++) begin
            slot_gate[s] = 0;
            slot_held[s] = 0;
            slot_offset[s] = 0;
            slot_bunch[s] = 0;
            slot_words[s] = 512;
            for (int t = 0; t < 4; t++)
                slot_taps[s][t] = 0;
        end
        for (int c = 0; c < CODES; c++)
            for (int j = 0; j < 4; j++)
                code_history[c][j] = 0;
        dac_code = 0;
    endfunction

    // Register writes, applied when the bench knows the core has performed them
    function automatic void reg_write(int address, logic [15:0] data);
        int value;
        case (address)
            8'h00: begin
                run = data[0];
                if (data[1])
                    swap_pending = 1;
                if (data[2]) begin
                    reject_count = 0;
                    missing_count = 0;
                    clip = 0;
                    write_dropped = 0;
                end
            end
            8'h01: begin
                value = int'(data[11:0]);
                turn_nominal = int'(clamp(value, 512, 2048));
            end
            8'h02: begin
                value = int'(data[8:0]);
                delay = (value == 511) ? 510 : value;
            end
            8'h08: table_address = int'(data[7:0]);
            8'h09, 8'h0A, 8'h0B, 8'h0C: staging[address - 8'h09] = data;
            8'h0D: begin
                // Drop a standby write while a swap is pending
                if (data == 16'd1 && swap_pending) begin
                    write_dropped = 1;
                end else if (data == 16'd1) begin
                    coef_table[!active_table][table_address] = {staging[3], staging[2], staging[1], staging[0]};
                    table_address = (table_address + 1) % 256;
                end else if (data == 16'd2) begin
                    {staging[3], staging[2], staging[1], staging[0]} = coef_table[!active_table][table_address];
                    table_address = (table_address + 1) % 256;
                end
            end
            8'h0E: scratch = data;
            default: ;
        endcase
    endfunction

    function automatic logic [15:0] reg_read(int address);
        case (address)
            8'h00: return {14'd0, swap_pending, run};
            8'h01: return 16'(turn_nominal);
            8'h02: return 16'(delay);
            8'h03: return {10'd0, write_dropped, clip, swap_pending, active_table, 2'(mode)};
            8'h04: return 16'(reject_count);
            8'h05: return 16'(missing_count);
            8'h06: return 16'((turn_length >>> 10) & 12'hFFF);
            8'h07: return 16'(turn_length & 10'h3FF);
            8'h08: return 16'(table_address);
            8'h09, 8'h0A, 8'h0B, 8'h0C: return staging[address - 8'h09];
            8'h0E: return scratch;
            8'h0F: return 16'h5C01;
            default: return 16'h0000;
        endcase
    endfunction

    // Code of one lane on dac_code in a cycle, for a delay setting
    function automatic int code_at(longint when, int setting, int lane);
        longint source;
        source = when - 10 - setting;
        if (source < 0 || source < cycle - CODES + 16)
            return 0;
        return code_history[int'(source % CODES)][lane];
    endfunction

    function automatic logic [55:0] codes_at(longint when, int setting);
        logic [55:0] word;
        for (int j = 0; j < 4; j++)
            word[14 * j +: 14] = 14'(code_at(when, setting, j));
        return word;
    endfunction

    // Slot word of a data cycle, for the bench
    function automatic bit gate_of(longint data_cycle);
        return slot_gate[int'(data_cycle % SLOTS)];
    endfunction

    function automatic int tap_of(longint data_cycle, int tap);
        return slot_taps[int'(data_cycle % SLOTS)][tap];
    endfunction

    function automatic bit held_of(longint data_cycle);
        return slot_held[int'(data_cycle % SLOTS)];
    endfunction

    function automatic int cycles_to_lead_start();
        return int'((turn_length - phase + 4095) / 4096);
    endfunction

    // Slot word formed in cycle u + 1 for data cycle u + 1 + LEAD
    function automatic void form_slot();
        logic [63:0] word;
        longint trim;
        longint residual;
        longint drift;
        longint raw;
        longint still;
        int bunch;
        int slot;
        if (lead_position % 2 == 0) begin
            bunch = lead_position / 2;
            word = coef_table[active_table][bunch];
            trim = sign_extend(longint'(word[62:48]), 15);
            residual = turn_previous - 4096 * longint'(words_per_turn);
            drift = ((turn_current - turn_previous) * bunch) >>> 8;
            raw = trim - residual - drift;
            still = clamp(trim - residual, -16384, 16383);
            current_offset = int'(clamp(raw, -16384, 16383));
            if (raw != current_offset && run && mode == LOCKED) begin
                clip = 1;
                if (raw > 0)
                    clips_high++;
                else
                    clips_low++;
            end
            if ((still >>> 12) != (current_offset >>> 12))
                drift_crossings++;
            if ((current_offset >>> 12) != (previous_word >>> 12))
                word_steps++;
            previous_word = current_offset;
            current_gate = word[63] && run && mode == LOCKED;
            if (!current_gate)
                gated_slots++;
            current_bunch = bunch;
            for (int t = 0; t < 4; t++)
                current_taps[t] = sign_extend(longint'(word[12 * t +: 12]), 12);
        end
        slot = int'((cycle + 1 + LEAD) % SLOTS);
        slot_gate[slot] = current_gate;
        slot_held[slot] = position_held;
        slot_offset[slot] = current_offset;
        slot_bunch[slot] = current_bunch;
        slot_words[slot] = words_per_turn;
        for (int t = 0; t < 4; t++)
            slot_taps[slot][t] = current_taps[t];
    endfunction

    // Tracked length stays within 8 samples of the nominal length last loaded
    function automatic longint clamp_length(longint length);
        return clamp(length, 1024 * longint'(nominal_in_use - 8),
                     1024 * longint'((nominal_in_use + 8 < 2048) ? nominal_in_use + 8 : 2048));
    endfunction

    // Tracker update from cycle u to u + 1
    // run_before is RUN in cycle u, and run is RUN in cycle u + 1, which the slot word formed in this update takes.
    function automatic void track();
        longint correction;
        longint next_phase;
        longint next_length;
        bit effect;
        bit lead_start;
        correction = 0;
        effect = marker_pending && run_before;
        if (effect && mode != ACQUIRE && marker_in_range)
            correction = marker_error >>> 2;
        next_phase = phase + 4096 - correction;
        next_length = turn_length;
        lead_start = next_phase >= turn_length;

        // Lead turn start first
        // A turn that a correction stretches past 512 cycles holds the position at 511, so slot 255 takes the
        // extra cycle and no bunch 256 is formed.
        position_held = 0;
        if (lead_start) begin
            next_phase = next_phase - turn_length;
            if (mode == LOCKED && !marker_accepted && missing_count < 65535)
                missing_count++;
            marker_accepted = 0;
            turn_previous = turn_current;
            turn_current = turn_length;
            if (swap_pending) begin
                active_table = !active_table;
                swap_pending = 0;
                swaps++;
            end
            if (lead_position % 2 == 0)
                short_slots++;
            if (cycle + 1 - last_lead_cycle <= 513)
                turns_of[int'(cycle + 1 - last_lead_cycle)]++;
            last_lead_cycle = int'(cycle + 1);
            lead_starts++;
            lead_position = 0;
        end else if (lead_position < 511) begin
            lead_position = lead_position + 1;
        end else begin
            position_held = 1;
            if (run_before && mode == LOCKED)
                held_cycles++;
        end

        // Marker effect
        if (effect) begin
            case (mode)
                ACQUIRE: begin
                    next_phase = 1024 * (4 * (LEAD + 3) + 2);
                    mode = CONFIRM;
                    confirm_count = 0;
                    rejections_in_row = 0;
                    marker_accepted = 1;
                    acquisitions++;
                end
                CONFIRM: begin
                    if (marker_in_range) begin
                        next_length = clamp_length(turn_length + (marker_error >>> 5));
                        marker_accepted = 1;
                        confirm_count++;
                        if (confirm_count == 3) begin
                            mode = LOCKED;
                            rejections_in_row = 0;
                            locks++;
                        end
                    end else begin
                        if (reject_count < 65535)
                            reject_count++;
                        mode = ACQUIRE;
                    end
                end
                default: begin
                    if (marker_in_range) begin
                        next_length = clamp_length(turn_length + (marker_error >>> 5));
                        marker_accepted = 1;
                        rejections_in_row = 0;
                    end else begin
                        if (reject_count < 65535)
                            reject_count++;
                        rejections_in_row++;
                        if (rejections_in_row == 4)
                            mode = ACQUIRE;
                    end
                end
            endcase
        end

        // Marker error from the phase of cycle m + 1
        marker_pending = marker_seen;
        if (marker_seen) begin
            marker_error = phase - 1024 * (4 * (LEAD + 1) + 2);
            if (2 * marker_error >= turn_length)
                marker_error = marker_error - turn_length;
            marker_in_range = marker_error >= -16384 && marker_error <= 16384;
        end
        marker_seen = turn_marker && !marker_before;
        marker_before = turn_marker;

        phase = next_phase;
        turn_length = next_length;

        // Acquire while RUN is 0
        if (!run_before) begin
            mode = ACQUIRE;
            confirm_count = 0;
            rejections_in_row = 0;
        end

        // Load the nominal length once RUN has been 0 for 32 cycles
        // Slot words formed with RUN at 1 are still on their way to the DAC for about L cycles, and they must keep
        // the T and Q that they were formed with.
        if (!run_before && stopped_cycles == 31) begin
            turn_length = 1024 * longint'(turn_nominal);
            turn_current = turn_length;
            turn_previous = turn_length;
            words_per_turn = turn_nominal >>> 2;
            nominal_in_use = turn_nominal;
        end
        if (run_before)
            stopped_cycles = 0;
        else if (stopped_cycles < 31)
            stopped_cycles++;
    endfunction

    // Difference, equalizer and gate of data cycle u
    function automatic void compute_codes(longint data_cycle);
        int slot;
        int offset_whole;
        int fraction;
        longint sum;
        longint estimate;
        longint difference;
        longint equalized;
        longint code;
        longint sample_index;
        longint base;
        slot = int'(data_cycle % SLOTS);
        offset_whole = slot_offset[slot] >>> 10;
        fraction = slot_offset[slot] & 1023;
        for (int j = 0; j < 4; j++)
            sample_history[int'((4 * data_cycle + j) % HISTORY)] = sign_extend(longint'(adc_sample[12 * j +: 12]), 12);
        base = 4 * (data_cycle - slot_words[slot]) + HISTORY;
        for (int j = 0; j < 4; j++) begin
            sum = 0;
            for (int i = 0; i < INTERP_TAPS; i++) begin
                sample_index = base + j + offset_whole + tap_place[i];
                sum = sum + longint'(coefficient[fraction][i]) * sample_history[int'(sample_index % HISTORY)];
            end
            estimate = (sum + 64) >>> 7;
            difference = 8 * longint'(sample_history[int'((4 * data_cycle + j) % HISTORY)]) - estimate;
            if (difference > 32767)
                difference_saturations_high++;
            if (difference < -32768)
                difference_saturations_low++;
            difference_history[int'((4 * data_cycle + j) % HISTORY)] = int'(clamp(difference, -32768, 32767));
        end
        for (int j = 0; j < 4; j++) begin
            equalized = 0;
            for (int t = 0; t < 4; t++)
                equalized = equalized + longint'(slot_taps[slot][t])
                            * difference_history[int'((4 * data_cycle + j - t + HISTORY) % HISTORY)];
            code = (equalized + 4096) >>> 13;
            if (slot_gate[slot] && code > 8191)
                code_saturations_high++;
            if (slot_gate[slot] && code < -8192)
                code_saturations_low++;
            code = slot_gate[slot] ? clamp(code, -8192, 8191) : 0;
            if (code != 0)
                nonzero_codes++;
            code_history[int'(data_cycle % CODES)][j] = int'(code);
        end
    endfunction

    // Cycle step
    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            reset_core();
        end else begin
            compute_codes(cycle);
            track();
            form_slot();
            run_before = run;
            cycle = cycle + 1;
            dac_code = codes_at(cycle, delay);
        end
    end

    // Count cycles through reset as well
    always @(posedge core_clk) begin
        if (!core_rst_n)
            cycle = cycle + 1;
    end

endmodule
