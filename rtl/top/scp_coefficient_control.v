// Coefficient tables and broadcast
module scp_coefficient_control (
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [8:0]  turn_position,
    input  wire        active_table,
    input  wire        run,
    input  wire [1:0]  mode,
    input  wire [16:0] length_step,
    input  wire [14:0] length_residual,
    input  wire        table_write,
    input  wire        table_read,
    input  wire [7:0]  table_address,
    output wire        swap_settling,
    output wire        table0_enable,
    output wire        table0_write_enable,
    output wire [7:0]  table0_address,
    input  wire [63:0] table0_read_data,
    output wire        table1_enable,
    output wire        table1_write_enable,
    output wire [7:0]  table1_address,
    input  wire [63:0] table1_read_data,
    output wire [63:0] table_read_word,
    output wire        table_read_done,
    output reg  [63:0] coef_word,
    output reg         coef_slot,
    output wire        clip_event
);

    localparam [1:0] MODE_LOCKED = 2'd2;

    // Form the slot from the lead-frame state
    wire slot_start = ~turn_position[0];
    wire [7:0] bunch = turn_position[8:1];
    wire output_enable = run & (mode == MODE_LOCKED);

    // Accumulate the offset term slot by slot
    // The sum holds 256 * (T_last - 4096 Q) + (T_turn - T_last) * b for the
    // lead-frame state of the cycle before, so its bits [23:8] are the floored
    // offset term without a multiplier. It restarts at bunch 0 and after a
    // cycle with RUN at 0, which are the only times the two length terms change.
    reg run_previous;
    reg [23:0] offset_sum;

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            run_previous <= 1'b0;
            offset_sum <= 24'd0;
        end else begin
            run_previous <= run;
            if ((bunch == 8'd0) || !run_previous) begin
                offset_sum <= {length_residual[14], length_residual, 8'd0};
            end else if (slot_start) begin
                offset_sum <= offset_sum + {{7{length_step[16]}}, length_step};
            end
        end
    end

    // Carry the slot to the table read and the broadcast
    // The broadcast word must reach coef_word five edges after the lead-frame
    // state, so the offset waits for the table word.
    reg slot_pipe1;
    reg slot_read;
    reg [4:3] slot_pipe;
    reg [2:1] access_table_pipe;
    reg [4:3] table_pipe;
    reg [4:1] enable_pipe;
    reg [7:0] bunch_pipe1;
    reg [7:0] bunch_pipe2;
    reg [15:0] offset_pipe2;
    reg [15:0] offset_pipe3;
    reg [15:0] offset_pipe4;

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_pipe1 <= 1'b0;
            slot_pipe <= 2'd0;
            table_pipe <= 2'd0;
            enable_pipe <= 4'd0;
            offset_pipe2 <= 16'd0;
            offset_pipe3 <= 16'd0;
            offset_pipe4 <= 16'd0;
        end else begin
            slot_pipe1 <= slot_start;
            slot_pipe <= {slot_pipe[3], slot_read};
            table_pipe <= {table_pipe[3], access_table_pipe[2]};
            enable_pipe <= {enable_pipe[3:1], output_enable};
            offset_pipe2 <= offset_sum[23:8];
            offset_pipe3 <= offset_pipe2;
            offset_pipe4 <= offset_pipe3;
        end
    end

    // Stage the table pins without reset
    // The core reset can fall anywhere in a cycle, and a flop with asynchronous
    // reset behind a table pin would then move it inside the macro's hold
    // window. These flops clear through their inputs at the next edges. The
    // table select and the bunch take two stages, so that an access already
    // set up when the reset falls completes with the pins it was given.
    always @(posedge core_clk) begin
        slot_read <= slot_pipe1;
        access_table_pipe <= {access_table_pipe[1], active_table};
        bunch_pipe1 <= bunch;
        bunch_pipe2 <= bunch_pipe1;
    end

    // Address the tables
    // access_table_pipe[2] marks the active table in the access cycle, and a
    // ring command always goes to the other one, so the two never share a
    // macro. A ring write performed while the select still trails a swap
    // would reach the new active table, so the register file drops it.
    wire ring_access = table_write | table_read;
    wire access_table = access_table_pipe[2];

    assign swap_settling = access_table_pipe[1] ^ active_table;

    assign table0_enable = access_table ? ring_access : slot_read;
    assign table0_write_enable = access_table & table_write;
    assign table0_address = access_table ? table_address : bunch_pipe2;
    assign table1_enable = access_table ? slot_read : ring_access;
    assign table1_write_enable = ~access_table & table_write;
    assign table1_address = access_table ? bunch_pipe2 : table_address;

    // Mark the reads to capture
    reg table0_read_pipe;
    reg table1_read_pipe;
    reg [2:1] ring_read_pipe;
    reg [2:1] ring_table_pipe;

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            table0_read_pipe <= 1'b0;
            table1_read_pipe <= 1'b0;
            ring_read_pipe <= 2'd0;
            ring_table_pipe <= 2'd0;
        end else begin
            table0_read_pipe <= table0_enable & ~table0_write_enable;
            table1_read_pipe <= table1_enable & ~table1_write_enable;
            ring_read_pipe <= {ring_read_pipe[1], table_read};
            ring_table_pipe <= {ring_table_pipe[1], ~access_table};
        end
    end

    // Capture read data at the macro pins
    wire capture0_clk;
    wire capture1_clk;
    reg [63:0] capture0;
    reg [63:0] capture1;

    scp_clock_gate u_capture0_gate (
        .clk(core_clk),
        .enable(table0_read_pipe),
        .test_enable(scan_en),
        .gated_clk(capture0_clk)
    );

    scp_clock_gate u_capture1_gate (
        .clk(core_clk),
        .enable(table1_read_pipe),
        .test_enable(scan_en),
        .gated_clk(capture1_clk)
    );

    always @(posedge capture0_clk or negedge rst_n) begin
        if (!rst_n) begin
            capture0 <= 64'd0;
        end else begin
            capture0 <= table0_read_data;
        end
    end

    always @(posedge capture1_clk or negedge rst_n) begin
        if (!rst_n) begin
            capture1 <= 64'd0;
        end else begin
            capture1 <= table1_read_data;
        end
    end

    // Return the standby word to the ring
    assign table_read_word = ring_table_pipe[2] ? capture1 : capture0;
    assign table_read_done = ring_read_pipe[2];

    // Saturate the total offset
    // Both tables' offsets are formed, and the active one is chosen after
    // saturation, to keep the table select off the adder path.
    wire [14:0] offset_total0;
    wire [14:0] offset_total1;
    wire offset_clipped0;
    wire offset_clipped1;

    assign {offset_clipped0, offset_total0} = saturate_offset(capture0[62:48], offset_pipe4);
    assign {offset_clipped1, offset_total1} = saturate_offset(capture1[62:48], offset_pipe4);

    wire [47:0] slot_taps = table_pipe[4] ? capture1[47:0] : capture0[47:0];
    wire slot_gate = table_pipe[4] ? capture1[63] : capture0[63];
    wire [14:0] offset_total = table_pipe[4] ? offset_total1 : offset_total0;
    wire offset_clipped = table_pipe[4] ? offset_clipped1 : offset_clipped0;

    // Report a clip one cycle later
    reg clip_found;

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            clip_found <= 1'b0;
        end else begin
            clip_found <= slot_pipe[4] & enable_pipe[4] & offset_clipped;
        end
    end

    assign clip_event = clip_found;

    // Broadcast the slot word
    wire coef_clk;

    scp_clock_gate u_coef_gate (
        .clk(core_clk),
        .enable(slot_pipe[4]),
        .test_enable(scan_en),
        .gated_clk(coef_clk)
    );

    always @(posedge coef_clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_word <= 64'd0;
        end else begin
            coef_word <= {slot_gate & enable_pipe[4], offset_total, slot_taps};
        end
    end

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_slot <= 1'b0;
        end else begin
            coef_slot <= slot_pipe[4];
        end
    end

    // Subtract the offset term from a trim and saturate to 15 bits
    function [15:0] saturate_offset;
        input [14:0] trim;
        input [15:0] offset;
        reg [16:0] difference;
        begin
            difference = {{2{trim[14]}}, trim} - {offset[15], offset};
            if (!difference[16] && (difference[15:14] != 2'b00)) begin
                saturate_offset = {1'b1, 15'h3fff};
            end else if (difference[16] && (difference[15:14] != 2'b11)) begin
                saturate_offset = {1'b1, 15'h4000};
            end else begin
                saturate_offset = {1'b0, difference[14:0]};
            end
        end
    endfunction

endmodule
