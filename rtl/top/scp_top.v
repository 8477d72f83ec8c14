// SCP top level
module scp_top (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire [47:0] adc_sample,
    output wire [55:0] dac_code,
    input  wire        turn_marker,
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire [15:0] ring_in_data,
    input  wire        ring_in_frame,
    output wire [15:0] ring_out_data,
    output wire        ring_out_frame,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [27:0] scan_in,
    output wire [27:0] scan_out
);

    wire core_reset_n;
    wire ring_reset_n;
    wire [15:0] history0;
    wire [15:0] history1;
    wire [15:0] history2;
    wire [15:0] history3;
    wire [15:0] difference0;
    wire [15:0] difference1;
    wire [15:0] difference2;
    wire [15:0] difference3;
    wire [63:0] history_word;
    wire [63:0] difference_word;
    wire [63:0] coef_word;
    wire coef_slot;
    wire [8:0] read_offset;
    wire [8:0] delay;
    wire run;
    wire [11:0] nominal_length;
    wire swap_request;
    wire [21:0] turn_length;
    wire [1:0] mode;
    wire [8:0] turn_position;
    wire active_table;
    wire swap_pending;
    wire swap_settling;
    wire [16:0] length_step;
    wire [14:0] length_residual;
    wire marker_rejected;
    wire marker_missing;
    wire clip_event;
    wire table_write;
    wire table_read;
    wire [7:0] table_address;
    wire [63:0] table_staging;
    wire [63:0] table_read_word;
    wire table_read_done;
    wire table0_enable;
    wire table0_write_enable;
    wire [7:0] table0_address;
    wire [63:0] table0_read_data;
    wire table1_enable;
    wire table1_write_enable;
    wire [7:0] table1_address;
    wire [63:0] table1_read_data;
    wire access_request;
    wire access_write;
    wire [7:0] access_address;
    wire [15:0] access_data;
    wire access_acknowledge;
    wire [15:0] access_result;
    wire core_ready;

    // Reset synchronizers
    scp_reset_sync u_core_reset_sync (
        .clk(core_clk),
        .rst_in_n(core_rst_n),
        .test_mode(test_mode),
        .rst_out_n(core_reset_n)
    );

    scp_reset_sync u_ring_reset_sync (
        .clk(ring_clk),
        .rst_in_n(ring_rst_n),
        .test_mode(test_mode),
        .rst_out_n(ring_reset_n)
    );

    // Lanes
    scp_lane u_lane0 (
        .core_clk(core_clk),
        .rst_n(core_reset_n),
        .adc_sample(adc_sample[11:0]),
        .dac_code(dac_code[13:0]),
        .history_out(history0),
        .difference_out(difference0),
        .history_in(history_word),
        .difference_in(difference_word),
        .coef_word(coef_word),
        .ctrl_slot(coef_slot),
        .ctrl_read_offset(read_offset),
        .ctrl_delay(delay),
        .lane_id(2'd0),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[5:0]),
        .scan_out(scan_out[5:0])
    );

    scp_lane u_lane1 (
        .core_clk(core_clk),
        .rst_n(core_reset_n),
        .adc_sample(adc_sample[23:12]),
        .dac_code(dac_code[27:14]),
        .history_out(history1),
        .difference_out(difference1),
        .history_in(history_word),
        .difference_in(difference_word),
        .coef_word(coef_word),
        .ctrl_slot(coef_slot),
        .ctrl_read_offset(read_offset),
        .ctrl_delay(delay),
        .lane_id(2'd1),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[11:6]),
        .scan_out(scan_out[11:6])
    );

    scp_lane u_lane2 (
        .core_clk(core_clk),
        .rst_n(core_reset_n),
        .adc_sample(adc_sample[35:24]),
        .dac_code(dac_code[41:28]),
        .history_out(history2),
        .difference_out(difference2),
        .history_in(history_word),
        .difference_in(difference_word),
        .coef_word(coef_word),
        .ctrl_slot(coef_slot),
        .ctrl_read_offset(read_offset),
        .ctrl_delay(delay),
        .lane_id(2'd2),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[17:12]),
        .scan_out(scan_out[17:12])
    );

    scp_lane u_lane3 (
        .core_clk(core_clk),
        .rst_n(core_reset_n),
        .adc_sample(adc_sample[47:36]),
        .dac_code(dac_code[55:42]),
        .history_out(history3),
        .difference_out(difference3),
        .history_in(history_word),
        .difference_in(difference_word),
        .coef_word(coef_word),
        .ctrl_slot(coef_slot),
        .ctrl_read_offset(read_offset),
        .ctrl_delay(delay),
        .lane_id(2'd3),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[23:18]),
        .scan_out(scan_out[23:18])
    );

    // Top chains are added at scan insertion
    assign scan_out[27:24] = 4'd0;

    // Lane exchange
    scp_exchange u_exchange (
        .core_clk(core_clk),
        .rst_n(core_reset_n),
        .history0(history0),
        .history1(history1),
        .history2(history2),
        .history3(history3),
        .difference0(difference0),
        .difference1(difference1),
        .difference2(difference2),
        .difference3(difference3),
        .history_word(history_word),
        .difference_word(difference_word)
    );

    // Turn tracker
    scp_turn_tracker u_turn_tracker (
        .core_clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .turn_marker(turn_marker),
        .run(run),
        .nominal_length(nominal_length),
        .swap_request(swap_request),
        .turn_length(turn_length),
        .mode(mode),
        .turn_position(turn_position),
        .active_table(active_table),
        .swap_pending(swap_pending),
        .length_step(length_step),
        .length_residual(length_residual),
        .read_offset(read_offset),
        .marker_rejected(marker_rejected),
        .marker_missing(marker_missing)
    );

    // Coefficient tables and broadcast
    scp_coefficient_control u_coefficient_control (
        .core_clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .turn_position(turn_position),
        .active_table(active_table),
        .run(run),
        .mode(mode),
        .length_step(length_step),
        .length_residual(length_residual),
        .swap_settling(swap_settling),
        .table_write(table_write),
        .table_read(table_read),
        .table_address(table_address),
        .table0_enable(table0_enable),
        .table0_write_enable(table0_write_enable),
        .table0_address(table0_address),
        .table0_read_data(table0_read_data),
        .table1_enable(table1_enable),
        .table1_write_enable(table1_write_enable),
        .table1_address(table1_address),
        .table1_read_data(table1_read_data),
        .table_read_word(table_read_word),
        .table_read_done(table_read_done),
        .coef_word(coef_word),
        .coef_slot(coef_slot),
        .clip_event(clip_event)
    );

    scp_sram_1p256x64 u_coef_table0 (
        .clk(core_clk),
        .enable(table0_enable),
        .write_enable(table0_write_enable),
        .address(table0_address),
        .write_data(table_staging),
        .read_data(table0_read_data)
    );

    scp_sram_1p256x64 u_coef_table1 (
        .clk(core_clk),
        .enable(table1_enable),
        .write_enable(table1_write_enable),
        .address(table1_address),
        .write_data(table_staging),
        .read_data(table1_read_data)
    );

    // Core register file
    scp_register_file u_register_file (
        .core_clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .access_request(access_request),
        .access_write(access_write),
        .access_address(access_address),
        .access_data(access_data),
        .access_acknowledge(access_acknowledge),
        .access_result(access_result),
        .core_ready(core_ready),
        .run(run),
        .nominal_length(nominal_length),
        .swap_request(swap_request),
        .delay(delay),
        .table_write(table_write),
        .table_read(table_read),
        .table_address(table_address),
        .table_staging(table_staging),
        .turn_length(turn_length),
        .mode(mode),
        .active_table(active_table),
        .swap_pending(swap_pending),
        .swap_settling(swap_settling),
        .marker_rejected(marker_rejected),
        .marker_missing(marker_missing),
        .clip_event(clip_event),
        .table_read_word(table_read_word),
        .table_read_done(table_read_done)
    );

    // Register ring node
    scp_ring_node u_ring_node (
        .ring_clk(ring_clk),
        .rst_n(ring_reset_n),
        .scan_en(scan_en),
        .ring_in_data(ring_in_data),
        .ring_in_frame(ring_in_frame),
        .ring_out_data(ring_out_data),
        .ring_out_frame(ring_out_frame),
        .access_request(access_request),
        .access_write(access_write),
        .access_address(access_address),
        .access_data(access_data),
        .access_acknowledge(access_acknowledge),
        .access_result(access_result),
        .core_ready(core_ready)
    );

endmodule
