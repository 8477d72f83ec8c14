// Equalizer and gate

module scp_lane_equalizer (
    input wire core_clk,
    input wire rst_n,
    input wire [63:0] difference_in,
    input wire [1:0] lane_index,
    input wire [47:0] taps,
    input wire gate,
    output reg [13:0] code
);

    reg [47:0] previous_word;
    reg product_gate;

    // Keep lanes 1 to 3 of the previous exchange word
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            previous_word <= 48'd0;
        end else begin
            previous_word <= difference_in[63:16];
        end
    end

    // Pick d(n - t) from the current and previous word
    // The two words hold sample places 1 to 7 of lanes 0 to 3 across the
    // previous and current cycle, and d(n - t) of lane j is place 4 + j - t.
    // The pick sits ahead of the register to keep it out of the multiply.
    wire [16*7-1:0] samples;
    wire [16*4-1:0] delayed;

    assign samples = {difference_in, previous_word};

    genvar tap;
    generate
        for (tap = 0; tap < 4; tap = tap + 1) begin : tap_select
            wire [63:0] span;
            reg [15:0] sample;

            assign span = samples[16*(3-tap) +: 64];

            always @(posedge core_clk or negedge rst_n) begin
                if (!rst_n) begin
                    sample <= 16'd0;
                end else begin
                    sample <= span[16*lane_index +: 16];
                end
            end

            assign delayed[16*tap +: 16] = sample;
        end
    endgenerate

    // Multiply d(n - t) by c_t
    wire [28*4-1:0] products;

    generate
        for (tap = 0; tap < 4; tap = tap + 1) begin : tap_product
            wire signed [11:0] weight;
            wire signed [15:0] difference;
            reg [27:0] product;

            assign weight = taps[12*tap +: 12];
            assign difference = delayed[16*tap +: 16];

            always @(posedge core_clk or negedge rst_n) begin
                if (!rst_n) begin
                    product <= 28'd0;
                end else begin
                    product <= weight * difference;
                end
            end

            assign products[28*tap +: 28] = product;
        end
    endgenerate

    // Carry the gate with the products
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            product_gate <= 1'b0;
        end else begin
            product_gate <= gate;
        end
    end

    // Sum and round to whole codes
    // The fraction bits of the products are summed apart and only their
    // carry joins the whole parts, which keeps the carry chain short.
    reg [15:0] fraction_total;
    reg [16:0] rounded;

    integer index;

    always @* begin
        fraction_total = 16'd4096;
        rounded = 17'd0;
        for (index = 0; index < 4; index = index + 1) begin
            fraction_total = fraction_total + {3'd0, products[28*index +: 13]};
            rounded = rounded + {{2{products[28*index+27]}}, products[28*index+13 +: 15]};
        end
        rounded = rounded + {14'd0, fraction_total[15:13]};
    end

    // Saturate to 14 bits and apply the gate
    wire overflow;

    assign overflow = rounded[16:13] != {4{rounded[13]}};

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            code <= 14'd0;
        end else if (!product_gate) begin
            code <= 14'd0;
        end else if (overflow) begin
            code <= rounded[16] ? 14'h2000 : 14'h1fff;
        end else begin
            code <= rounded[13:0];
        end
    end

endmodule
