// Interpolator coefficients

module scp_lane_coefficients #(
    parameter INTERP_TAPS = 3
) (
    input wire core_clk,
    input wire rst_n,
    input wire scan_en,
    input wire [8:0] slot_strobe,
    input wire [14:0] offset,
    input wire [1:0] lane_index,
    output wire [5:0] select,
    output wire [12*INTERP_TAPS-1:0] coefficients
);

    localparam STEPS = INTERP_TAPS - 1;
    localparam FIRST_STAGE = 10 - INTERP_TAPS;
    localparam LAST_OFFSET_STAGE = INTERP_TAPS == 2 ? 8 : 7;

    // Tap place t_i
    function integer tap_place;
        input integer taps;
        input integer index;
        begin
            tap_place = index - (taps - 1) / 2;
        end
    endfunction

    // Factors of tap i in ascending order, skipping i
    function integer factor_index;
        input integer index;
        input integer step;
        begin
            factor_index = step < index ? step : step + 1;
        end
    endfunction

    // Rounded reciprocal K_i of the Lagrange denominator
    function integer reciprocal;
        input integer taps;
        input integer index;
        integer other;
        integer denominator;
        integer magnitude;
        begin
            denominator = 1;
            for (other = 0; other < taps; other = other + 1) begin
                if (other != index) begin
                    denominator = denominator * (index - other);
                end
            end
            magnitude = denominator < 0 ? -denominator : denominator;
            reciprocal = (131072 + magnitude) / (2 * magnitude);
            if (denominator < 0) begin
                reciprocal = -reciprocal;
            end
        end
    endfunction

    // Gate each stage with the slot strobe that reaches it
    // Stage n holds, in cycle t, the value for data cycle t + 10 - n.
    wire [9:1] stage_clk;

    genvar stage;
    generate
        for (stage = 1; stage <= 9; stage = stage + 1) begin : stage_gate
            scp_clock_gate u_gate (
                .clk         (core_clk),
                .enable      (slot_strobe[stage-1]),
                .test_enable (scan_en),
                .gated_clk   (stage_clk[stage])
            );
        end
    endgenerate

    // Carry the offset k down to the stages that use it
    wire [15*(LAST_OFFSET_STAGE+1)-1:0] offset_pipe;

    assign offset_pipe[14:0] = offset;

    generate
        for (stage = 1; stage <= LAST_OFFSET_STAGE; stage = stage + 1) begin : offset_stage
            reg [14:0] held;

            always @(posedge stage_clk[stage] or negedge rst_n) begin
                if (!rst_n) begin
                    held <= 15'd0;
                end else begin
                    held <= offset_pipe[15*(stage-1) +: 15];
                end
            end

            assign offset_pipe[15*stage +: 15] = held;
        end
    endgenerate

    // Form the window select f + 16 + j
    reg [5:0] select_held;

    always @(posedge stage_clk[8] or negedge rst_n) begin
        if (!rst_n) begin
            select_held <= 6'd0;
        end else begin
            select_held <= {1'b0, ~offset_pipe[15*7+14], offset_pipe[15*7+10 +: 4]} + {4'd0, lane_index};
        end
    end

    assign select = select_held;

    // Square the fraction once for every tap
    // The square is taken a stage early, so that the first product stage
    // only adds to it.
    wire [9:0] early_fraction;
    wire [19:0] early_square;
    wire [9:0] first_fraction;
    reg [9:0] square;

    assign early_fraction = offset_pipe[15*(FIRST_STAGE-1) +: 10];
    assign early_square = early_fraction * early_fraction;
    assign first_fraction = offset_pipe[15*FIRST_STAGE +: 10];

    always @(posedge stage_clk[FIRST_STAGE] or negedge rst_n) begin
        if (!rst_n) begin
            square <= 10'd0;
        end else begin
            square <= early_square[19:10];
        end
    end

    // Build each coefficient from the fraction
    // P and h are held in 16 and 12 bits. Over every fraction and 2 to 6
    // taps P stays within +-12288 and h within -161 to 1024.
    genvar tap;
    genvar step;
    generate
        for (tap = 0; tap < INTERP_TAPS; tap = tap + 1) begin : tap_coefficient
            localparam integer FIRST_PLACE = tap_place(INTERP_TAPS, factor_index(tap, 0));
            localparam integer FIRST_SHIFT = 1024 * FIRST_PLACE;
            localparam integer RECIPROCAL = reciprocal(INTERP_TAPS, tap);

            wire signed [15:0] last;

            if (STEPS == 1) begin : linear
                // Take the single factor u_a
                assign last = {6'd0, first_fraction} - FIRST_SHIFT[15:0];
            end else begin : chained
                wire [16*(STEPS-1)-1:0] chain;

                // Multiply by each further factor u_b
                for (step = 1; step < STEPS; step = step + 1) begin : product_step
                    localparam integer PLACE = tap_place(INTERP_TAPS, factor_index(tap, step));
                    localparam integer SHIFT = 1024 * PLACE;

                    wire [15:0] next;
                    reg [15:0] held;

                    if (step == 1) begin : first_product
                        // Expand (u_a * u_b) >>> 10 around the shared square
                        // With u = m - 1024 t this is exactly
                        // (m * m >> 10) - m * (t_a + t_b) + 1024 * t_a * t_b.
                        localparam integer PLACE_SUM = FIRST_PLACE + PLACE;
                        localparam integer PLACE_PRODUCT = 1024 * FIRST_PLACE * PLACE;

                        assign next = {6'd0, square} - {6'd0, first_fraction} * PLACE_SUM[15:0] + PLACE_PRODUCT[15:0];
                    end else begin : further_product
                        wire signed [15:0] previous;
                        wire signed [15:0] factor;
                        wire signed [31:0] product;

                        assign previous = chain[16*(step-2) +: 16];
                        assign factor = {6'd0, offset_pipe[15*(FIRST_STAGE+step-1) +: 10]} - SHIFT[15:0];
                        assign product = previous * factor;
                        assign next = product[25:10];
                    end

                    always @(posedge stage_clk[FIRST_STAGE+step] or negedge rst_n) begin
                        if (!rst_n) begin
                            held <= 16'd0;
                        end else begin
                            held <= next;
                        end
                    end

                    assign chain[16*(step-1) +: 16] = held;
                end

                assign last = chain[16*(STEPS-2) +: 16];
            end

            // Scale by the reciprocal K_i
            wire signed [17:0] reciprocal_value;
            wire signed [33:0] scaled;
            reg [11:0] coefficient;

            assign reciprocal_value = RECIPROCAL[17:0];
            assign scaled = last * reciprocal_value;

            always @(posedge stage_clk[9] or negedge rst_n) begin
                if (!rst_n) begin
                    coefficient <= 12'd0;
                end else begin
                    coefficient <= scaled[27:16];
                end
            end

            assign coefficients[12*tap +: 12] = coefficient;
        end
    endgenerate

endmodule
