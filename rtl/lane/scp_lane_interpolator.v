// Interpolator and subtractor

module scp_lane_interpolator #(
    parameter INTERP_TAPS = 3
) (
    input wire core_clk,
    input wire rst_n,
    input wire [12*INTERP_TAPS-1:0] taps,
    input wire [12*INTERP_TAPS-1:0] coefficients,
    input wire [11:0] sample,
    output reg [15:0] difference
);

    // Multiply each tap by its coefficient
    wire [24*INTERP_TAPS-1:0] products;

    genvar tap;
    generate
        for (tap = 0; tap < INTERP_TAPS; tap = tap + 1) begin : tap_product
            wire signed [11:0] tap_sample;
            wire signed [11:0] weight;
            reg [23:0] product;

            assign tap_sample = taps[12*tap +: 12];
            assign weight = coefficients[12*tap +: 12];

            always @(posedge core_clk or negedge rst_n) begin
                if (!rst_n) begin
                    product <= 24'd0;
                end else begin
                    product <= tap_sample * weight;
                end
            end

            assign products[24*tap +: 24] = product;
        end
    endgenerate

    // Sum and round to 3 fraction bits
    // The low 7 bits of the products are summed apart and only their carry
    // joins the upper parts, which keeps the carry chain short. Twenty bits
    // hold the upper parts of up to six taps.
    reg [9:0] fraction_total;
    reg [19:0] rounded;
    reg [19:0] estimate;

    integer index;

    always @* begin
        fraction_total = 10'd64;
        rounded = 20'd0;
        for (index = 0; index < INTERP_TAPS; index = index + 1) begin
            fraction_total = fraction_total + {3'd0, products[24*index +: 7]};
            rounded = rounded + {{3{products[24*index+23]}}, products[24*index+7 +: 17]};
        end
        rounded = rounded + {17'd0, fraction_total[9:7]};
    end

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            estimate <= 20'd0;
        end else begin
            estimate <= rounded;
        end
    end

    // Subtract from the new sample and saturate
    wire [20:0] residual;
    wire overflow;

    assign residual = {{6{sample[11]}}, sample, 3'd0} - {estimate[19], estimate};
    assign overflow = residual[20:15] != {6{residual[15]}};

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            difference <= 16'd0;
        end else if (overflow) begin
            difference <= residual[20] ? 16'h8000 : 16'h7fff;
        end else begin
            difference <= residual[15:0];
        end
    end

endmodule
