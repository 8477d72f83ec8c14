// Scan shift bench
`timescale 1ns / 1ps

module scan_shift_tb;

`include "scan_shift_setup.vh"

    localparam real HALF_PERIOD = 20.0;
    localparam integer PATTERN = LONGEST + 32;
    localparam integer CYCLES = LONGEST + PATTERN;

    reg clock = 1'b0;
    reg reset_n = 1'b1;
    reg scan_en = 1'b1;
    reg test_mode = 1'b1;
    reg [PORTS-1:0] scan_in = {PORTS{1'b0}};
    wire [PORTS-1:0] scan_out;

`ifdef SCAN_TOP
    wire [55:0] dac_code;
    wire [15:0] ring_out_data;
    wire ring_out_frame;

    scp_top dut (
        .core_clk       (clock),
        .core_rst_n     (reset_n),
        .adc_sample     (48'd0),
        .dac_code       (dac_code),
        .turn_marker    (1'b0),
        .ring_clk       (clock),
        .ring_rst_n     (reset_n),
        .ring_in_data   (16'd0),
        .ring_in_frame  (1'b0),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );
`else
    wire [13:0] dac_code;
    wire [15:0] difference_out;
    wire [15:0] history_out;

    scp_lane dut (
        .core_clk         (clock),
        .rst_n            (reset_n),
        .ctrl_slot        (1'b0),
        .adc_sample       (12'd0),
        .coef_word        (64'd0),
        .ctrl_delay       (9'd0),
        .ctrl_read_offset (9'd0),
        .dac_code         (dac_code),
        .difference_in    (64'd0),
        .difference_out   (difference_out),
        .history_in       (64'd0),
        .history_out      (history_out),
        .lane_id          (2'd0),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );
`endif

    integer chain_length [0:PORTS-1];
    reg [MAX_LENGTH-1:0] reset_known [0:PORTS-1];
    reg [CYCLES-1:0] sent [0:PORTS-1];
    reg [CYCLES-1:0] seen [0:PORTS-1];
    reg shifting = 1'b0;
    integer reset_events = 0;
    string first_reset_net = "";
    integer seed = 1;
    integer cycle;
    integer port;

    // Record a reset net that leaves 1 during shift
    task reset_active(input string name, input value);
        begin
            reset_events = reset_events + 1;
            if (reset_events == 1) begin
                first_reset_net = name;
            end
            if (reset_events <= 10) begin
                $display("scan_shift_tb: reset net %0s is %b at %0t ps", name, value, $time);
            end
        end
    endtask

    // Find the chain length that an output fits, or -1
    function integer matching_length(input integer chain);
        integer length;
        integer index;
        reg agrees;
        begin
            matching_length = -1;
            for (length = 1; length <= 2 * LONGEST && matching_length < 0; length = length + 1) begin
                agrees = 1'b1;
                for (index = length; index < CYCLES; index = index + 1) begin
                    if (seen[chain][index] !== sent[chain][index - length]) begin
                        agrees = 1'b0;
                    end
                end
                if (agrees) begin
                    matching_length = length;
                end
            end
        end
    endfunction

    integer failed_chains = 0;
    string failed_list = "";
    integer reset_errors;
    integer pattern_errors;
    integer first_error;
    integer length;
    integer index;

    initial begin
        $readmemb(KNOWN_FILE, reset_known);
        $display("scan_shift_tb: %0d chains, %0d flops, the longest %0d, %0d shift cycles at %0.1f ns",
            PORTS, FLOPS, LONGEST, CYCLES, 2.0 * HALF_PERIOD);

        // Reset in test mode
        // The bypassed synchronizers pass the ports straight to the flops,
        // so every flop with a reset must read 0 after this.
        #10 reset_n = 1'b0;
        #40 reset_n = 1'b1;
        #50 shifting = 1'b1;

        // Shift the pattern through every chain at once
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            for (port = 0; port < PORTS; port = port + 1) begin
                seen[port][cycle] = scan_out[port];
                sent[port][cycle] = $random(seed);
                scan_in[port] = sent[port][cycle];
            end
            #HALF_PERIOD clock = 1'b1;
            #HALF_PERIOD clock = 1'b0;
            if ((cycle + 1) % 100 == 0) begin
                $display("scan_shift_tb: %0d of %0d cycles shifted", cycle + 1, CYCLES);
            end
        end
        shifting = 1'b0;

        // Compare each output with its input, delayed by the chain length
        for (port = 0; port < PORTS; port = port + 1) begin
            length = chain_length[port];
            reset_errors = 0;
            pattern_errors = 0;
            first_error = -1;
            for (index = 0; index < length; index = index + 1) begin
                if (reset_known[port][length - 1 - index] && seen[port][index] !== 1'b0) begin
                    reset_errors = reset_errors + 1;
                end
            end
            for (index = length; index < CYCLES; index = index + 1) begin
                if (seen[port][index] !== sent[port][index - length]) begin
                    pattern_errors = pattern_errors + 1;
                    if (first_error < 0) begin
                        first_error = index;
                    end
                end
            end
            if (pattern_errors == 0 && reset_errors == 0) begin
                $display("scan_shift_tb: chain %0d, %0d flops, %0d bits out as sent", port, length, CYCLES - length);
            end else begin
                failed_chains = failed_chains + 1;
                if (failed_chains == 1) begin
                    failed_list = $sformatf("chain %0d", port);
                end else begin
                    failed_list = $sformatf("%0s, %0d", failed_list, port);
                end
                if (pattern_errors > 0) begin
                    $display("scan_shift_tb: chain %0d, scan_in[%0d] to scan_out[%0d], %0d flops: %0d of %0d bits wrong, first at cycle %0d (sent %b, seen %b)",
                        port, port, port, length, pattern_errors, CYCLES - length, first_error,
                        sent[port][first_error - length], seen[port][first_error]);
                    if (matching_length(port) < 0) begin
                        $display("scan_shift_tb: chain %0d fits no chain length", port);
                    end else begin
                        $display("scan_shift_tb: chain %0d shifts as a chain of %0d flops", port, matching_length(port));
                    end
                end
                if (reset_errors > 0) begin
                    $display("scan_shift_tb: chain %0d, %0d flops with a reset did not read 0 after the test mode reset",
                        port, reset_errors);
                end
            end
        end

        // Verdict
        if (failed_chains > 1) begin
            failed_list = {"chains", failed_list.substr(5, failed_list.len() - 1)};
        end
        if (failed_chains > 0 && reset_events > 0) begin
            $display("SCAN FAIL: %0d of %0d chains wrong (%0s), reset nets left 1 in shift %0d times, first %0s",
                failed_chains, PORTS, failed_list, reset_events, first_reset_net);
        end else if (failed_chains > 0) begin
            $display("SCAN FAIL: %0d of %0d chains wrong (%0s)", failed_chains, PORTS, failed_list);
        end else if (reset_events > 0) begin
            $display("SCAN FAIL: reset nets left 1 in shift %0d times, first %0s", reset_events, first_reset_net);
        end else begin
            $display("SCAN PASS: %0d chains, %0d flops", PORTS, FLOPS);
        end
        $finish;
    end

`include "scan_shift_level.vh"

endmodule
