// Four-state reset check
`timescale 1ns / 1ps

module scp_xcheck_tb;

    localparam real CORE_PERIOD = 8.51;
    localparam real RING_PERIOD = 40.0;
    localparam integer CORE_RESET_CYCLES = 16;
    localparam real RING_RESET_NS = 160.0;
    localparam integer START_CYCLES = 10;
    localparam integer CHECK_CYCLES = 600;

    reg core_clk = 1'b0;
    reg ring_clk = 1'b0;
    reg core_rst_n = 1'b1;
    reg ring_rst_n = 1'b1;
    reg [47:0] adc_sample = 48'd0;
    reg turn_marker = 1'b0;
    reg [15:0] ring_in_data = 16'd0;
    reg ring_in_frame = 1'b0;
    reg scan_en = 1'b0;
    reg test_mode = 1'b0;
    reg [27:0] scan_in = 28'd0;

    wire [55:0] dac_code;
    wire [15:0] ring_out_data;
    wire ring_out_frame;
    wire [27:0] scan_out;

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

    // Clocks
    always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
    always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

    // Known ADC samples
    always @(posedge core_clk) begin
        adc_sample <= {adc_sample[35:0], adc_sample[47:36] + 12'd37};
    end

    // Count unknown bits of a vector
    function integer unknown_bits(input [63:0] value, input integer width);
        integer bit_index;
        begin
            unknown_bits = 0;
            for (bit_index = 0; bit_index < width; bit_index = bit_index + 1) begin
                if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
                    unknown_bits = unknown_bits + 1;
                end
            end
        end
    endfunction

    reg core_checking = 1'b0;
    reg ring_checking = 1'b0;
    integer ring_checked = 0;
    integer dac_failures = 0;
    integer scan_failures = 0;
    integer ring_failures = 0;

    // Check the core outputs
    always @(negedge core_clk) begin
        if (core_checking && unknown_bits(dac_code, 56) != 0) begin
            if (dac_failures == 0) begin
                $display("XCHECK first unknown dac_code at %0.2f ns: %b", $realtime, dac_code);
            end
            dac_failures = dac_failures + 1;
        end
        if (core_checking && unknown_bits(scan_out, 28) != 0) begin
            if (scan_failures == 0) begin
                $display("XCHECK first unknown scan_out at %0.2f ns: %b", $realtime, scan_out);
            end
            scan_failures = scan_failures + 1;
        end
    end

    // Check the ring outputs
    always @(negedge ring_clk) begin
        if (ring_checking) begin
            ring_checked = ring_checked + 1;
        end
        if (ring_checking && unknown_bits({ring_out_frame, ring_out_data}, 17) != 0) begin
            if (ring_failures == 0) begin
                $display("XCHECK first unknown ring output at %0.2f ns: frame %b data %b",
                         $realtime, ring_out_frame, ring_out_data);
            end
            ring_failures = ring_failures + 1;
        end
    end

    integer start_unknown;
    integer cycle;

    initial begin
        // Run from the power-up state
        repeat (START_CYCLES) @(negedge core_clk);
        start_unknown = unknown_bits(dac_code, 56) + unknown_bits({ring_out_frame, ring_out_data}, 17);
        $display("XCHECK %0.2f ns: %0d output bits unknown before reset", $realtime, start_unknown);

        // Assert both resets together
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        $display("XCHECK %0.2f ns: core_rst_n and ring_rst_n asserted", $realtime);

        // Watch each domain from its first edge in reset, and release each
        // reset after its minimum length
        fork
            begin
                @(negedge core_clk);
                core_checking = 1'b1;
                repeat (CORE_RESET_CYCLES - 1) @(negedge core_clk);
                core_rst_n = 1'b1;
                $display("XCHECK %0.2f ns: core_rst_n released after %0d cycles", $realtime,
                         CORE_RESET_CYCLES);
            end
            begin
                @(negedge ring_clk);
                ring_checking = 1'b1;
            end
            begin
                #(RING_RESET_NS);
                ring_rst_n = 1'b1;
                $display("XCHECK %0.2f ns: ring_rst_n released after %0.1f ns", $realtime,
                         RING_RESET_NS);
            end
        join

        // Run both clocks and watch the outputs
        for (cycle = 1; cycle <= CHECK_CYCLES; cycle = cycle + 1) begin
            @(negedge core_clk);
            if (cycle % 100 == 0) begin
                $display("XCHECK %0.2f ns: %0d core cycles after reset, unknown samples: dac_code %0d, scan_out %0d, ring %0d",
                         $realtime, cycle, dac_failures, scan_failures, ring_failures);
            end
        end

        // Report
        if (start_unknown == 0) begin
            $display("XCHECK FAIL: no output was unknown before reset, so the start state was not X");
            $fatal(1);
        end else if (dac_failures + scan_failures + ring_failures != 0) begin
            $display("XCHECK FAIL: unknown outputs in or after reset (dac_code %0d, scan_out %0d, ring %0d samples)",
                     dac_failures, scan_failures, ring_failures);
            $fatal(1);
        end else begin
            $display("XCHECK PASS: no control output unknown in reset and over %0d core and %0d ring cycles after it",
                     CHECK_CYCLES, ring_checked);
            $finish;
        end
    end

endmodule
