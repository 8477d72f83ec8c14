// Turn tracker
module scp_turn_tracker (
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        turn_marker,
    input  wire        run,
    input  wire [11:0] nominal_length,
    input  wire        swap_request,
    output reg  [21:0] turn_length,
    output reg  [1:0]  mode,
    output reg  [8:0]  turn_position,
    output reg         active_table,
    output reg         swap_pending,
    output reg  [16:0] length_step,
    output reg  [14:0] length_residual,
    output reg  [8:0]  read_offset,
    output wire        marker_rejected,
    output wire        marker_missing
);

    localparam [1:0] MODE_ACQUIRE = 2'd0;
    localparam [1:0] MODE_CONFIRM = 2'd1;
    localparam [1:0] MODE_LOCKED = 2'd2;

    // Phases for a lead of L = 16 cycles, in units of 2^-10 sample
    localparam [23:0] MARKER_PHASE = 24'd71680;
    localparam [21:0] ACQUIRE_PHASE = 22'd79872;
    localparam [13:0] CYCLE_ADVANCE = 14'd4096;
    localparam [21:0] RESET_LENGTH = 22'd2097152;

    reg [21:0] phase;
    reg [16:0] turn_length_latched;
    reg [11:0] lower_limit;
    reg [11:0] upper_limit;
    // Accepted markers in CONFIRM, consecutive rejections in LOCKED
    reg [1:0] mode_count;
    reg marker_seen;

    // Detect the marker edge
    reg marker_sample;
    reg marker_previous;

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            marker_sample <= 1'b0;
            marker_previous <= 1'b0;
        end else begin
            marker_sample <= turn_marker;
            marker_previous <= marker_sample;
        end
    end

    wire marker_event = marker_sample & ~marker_previous;

    // Form the marker error from A and T of cycle m + 1
    // Both candidates are tested against the window before the wrap test picks
    // one, which keeps the error one adder deep.
    wire [23:0] error_direct = {2'b00, phase} - MARKER_PHASE;
    wire [23:0] error_wrapped = {2'b00, phase} - ({2'b00, turn_length} + MARKER_PHASE);
    wire wrap_error = {2'b00, phase, 1'b0} >= ({3'b000, turn_length} + {MARKER_PHASE, 1'b0});
    wire [15:5] marker_error_next = wrap_error ? error_wrapped[15:5] : error_direct[15:5];
    wire marker_accept_next = wrap_error ? in_window(error_wrapped) : in_window(error_direct);

    // Prepare the phase advance 4096 - (e >>> 2) of a correction
    wire [13:0] advance_direct = CYCLE_ADVANCE - error_direct[15:2];
    wire [13:0] advance_wrapped = CYCLE_ADVANCE - error_wrapped[15:2];
    wire [13:0] marker_advance_next = wrap_error ? advance_wrapped : advance_direct;

    // Hold the error for the effect in cycle m + 2
    reg marker_pending;
    reg marker_accepted;
    reg [15:5] marker_error;
    reg [13:0] marker_advance;

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            marker_pending <= 1'b0;
            marker_accepted <= 1'b0;
            marker_error <= 11'd0;
            marker_advance <= 14'd0;
        end else begin
            marker_pending <= marker_event;
            marker_accepted <= marker_accept_next;
            marker_error <= marker_error_next;
            marker_advance <= marker_advance_next;
        end
    end

    // Count the cycles since RUN cleared
    // T, Q and the clamp limits load from TURN_NOMINAL only once RUN has been
    // 0 for 32 cycles. Slot words formed with RUN at 1 are still in the lanes
    // for about L + 2 cycles, and a new read offset or T would reach them.
    reg [4:0] stop_count;

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            stop_count <= 5'd31;
        end else if (run) begin
            stop_count <= 5'd0;
        end else if (stop_count != 5'd31) begin
            stop_count <= stop_count + 5'd1;
        end
    end

    wire stopped = ~run & (stop_count == 5'd31);

    // Decode the marker effect
    wire tracking = (mode == MODE_CONFIRM) || (mode == MODE_LOCKED);
    wire marker_effect = marker_pending & run;
    wire acquire = marker_effect & ~tracking;
    wire correct = marker_effect & tracking & marker_accepted;
    assign marker_rejected = marker_effect & tracking & ~marker_accepted;

    // Advance the phase accumulator
    wire [13:0] phase_advance = correct ? marker_advance : CYCLE_ADVANCE;
    wire [21:0] phase_sum = phase + {8'd0, phase_advance};
    wire [22:0] phase_excess = {1'b0, phase} - ({1'b0, turn_length} - {9'd0, phase_advance});
    wire lead_start = ~phase_excess[22];

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 22'd0;
        end else if (acquire) begin
            phase <= ACQUIRE_PHASE;
        end else if (lead_start) begin
            phase <= phase_excess[21:0];
        end else begin
            phase <= phase_sum;
        end
    end

    // Correct and clamp the turn length
    // The limits are moved by the change, so that both tests compare T itself.
    wire [22:0] length_change = {{12{marker_error[15]}}, marker_error[15:5]};
    wire [21:0] length_sum = turn_length + length_change[21:0];
    wire [22:0] lower_margin = {1'b0, lower_limit, 10'd0} - length_change;
    wire [22:0] upper_margin = {1'b0, upper_limit, 10'd0} - length_change;
    wire length_low = {1'b0, turn_length} < lower_margin;
    wire length_high = {1'b0, turn_length} > upper_margin;

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            turn_length <= RESET_LENGTH;
        end else if (stopped) begin
            turn_length <= {nominal_length, 10'd0};
        end else if (correct) begin
            if (length_low) begin
                turn_length <= {lower_limit, 10'd0};
            end else if (length_high) begin
                turn_length <= {upper_limit, 10'd0};
            end else begin
                turn_length <= length_sum;
            end
        end
    end

    // Step the tracker mode
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            mode <= MODE_ACQUIRE;
            mode_count <= 2'd0;
        end else if (!run) begin
            mode <= MODE_ACQUIRE;
            mode_count <= 2'd0;
        end else if (marker_effect) begin
            case (mode)
                MODE_CONFIRM: begin
                    if (!marker_accepted) begin
                        mode <= MODE_ACQUIRE;
                        mode_count <= 2'd0;
                    end else if (mode_count == 2'd2) begin
                        mode <= MODE_LOCKED;
                        mode_count <= 2'd0;
                    end else begin
                        mode_count <= mode_count + 2'd1;
                    end
                end
                MODE_LOCKED: begin
                    if (marker_accepted) begin
                        mode_count <= 2'd0;
                    end else if (mode_count == 2'd3) begin
                        mode <= MODE_ACQUIRE;
                        mode_count <= 2'd0;
                    end else begin
                        mode_count <= mode_count + 2'd1;
                    end
                end
                default: begin
                    mode <= MODE_CONFIRM;
                    mode_count <= 2'd0;
                end
            endcase
        end
    end

    // Count missing markers at lead turn starts
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            marker_seen <= 1'b0;
        end else begin
            marker_seen <= (marker_effect & marker_accepted) | (marker_seen & ~lead_start);
        end
    end

    assign marker_missing = lead_start & run & (mode == MODE_LOCKED) & ~marker_seen;

    // Count turn position in the lead frame
    // The count holds at 511, so a turn that a phase correction stretches past
    // 512 cycles stays in slot 255 until the next turn start.
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            turn_position <= 9'd0;
        end else if (lead_start) begin
            turn_position <= 9'd0;
        end else if (turn_position != 9'd511) begin
            turn_position <= turn_position + 9'd1;
        end
    end

    // Swap the tables at a lead turn start
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            active_table <= 1'b0;
            swap_pending <= 1'b0;
        end else begin
            if (lead_start & swap_pending) begin
                active_table <= ~active_table;
            end
            if (lead_start) begin
                swap_pending <= swap_request & ~swap_pending;
            end else begin
                swap_pending <= swap_pending | swap_request;
            end
        end
    end

    // Latch the turn lengths
    // T_last is kept as the two terms that the offset needs. Both stay within
    // 16 samples while RUN is 1, so they are formed modulo 2^17 and 2^15, and
    // only the low 17 bits of T_turn are kept. The read offset is -Q modulo
    // 512, so its low bits give 4096 * Q modulo 2^15.
    wire length_clk;

    scp_clock_gate u_length_gate (
        .clk(core_clk),
        .enable(lead_start | stopped),
        .test_enable(scan_en),
        .gated_clk(length_clk)
    );

    always @(posedge length_clk or negedge rst_n) begin
        if (!rst_n) begin
            turn_length_latched <= 17'd0;
            length_step <= 17'd0;
            length_residual <= 15'd0;
        end else if (stopped) begin
            turn_length_latched <= {nominal_length[6:0], 10'd0};
            length_step <= 17'd0;
            length_residual <= {3'd0, nominal_length[1:0], 10'd0};
        end else begin
            turn_length_latched <= turn_length[16:0];
            length_step <= turn_length[16:0] - turn_length_latched;
            length_residual <= turn_length_latched[14:0] + {read_offset[2:0], 12'd0};
        end
    end

    // Load the nominal length while stopped
    wire nominal_clk;

    scp_clock_gate u_nominal_gate (
        .clk(core_clk),
        .enable(stopped),
        .test_enable(scan_en),
        .gated_clk(nominal_clk)
    );

    always @(posedge nominal_clk or negedge rst_n) begin
        if (!rst_n) begin
            lower_limit <= 12'd2040;
            upper_limit <= 12'd2048;
            read_offset <= 9'd0;
        end else begin
            lower_limit <= nominal_length - 12'd8;
            upper_limit <= (nominal_length > 12'd2040) ? 12'd2048 : nominal_length + 12'd8;
            read_offset <= 9'd0 - nominal_length[10:2];
        end
    end

    // Test a marker error against the acceptance window
    function in_window;
        input [23:0] value;
        begin
            in_window = (value[23:14] == 10'h000) || (value[23:14] == 10'h3ff) || (value == 24'd16384);
        end
    endfunction

endmodule
