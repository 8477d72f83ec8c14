// Lane history window

module scp_lane_window #(
    parameter INTERP_TAPS = 3
) (
    input wire core_clk,
    input wire rst_n,
    input wire [63:0] history_in,
    input wire [5:0] select,
    output wire [12*INTERP_TAPS-1:0] taps
);

    localparam WORDS = 11;
    localparam SAMPLES = 4 * WORDS;
    localparam CENTRE = (INTERP_TAPS - 1) / 2;

    reg [12*SAMPLES-1:0] window;

    // Shift in the newest four-lane word
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            window <= {12*SAMPLES{1'b0}};
        end else begin
            window <= {history_in[59:48], history_in[43:32], history_in[27:16], history_in[11:0], window[12*SAMPLES-1:48]};
        end
    end

    // Select each tap from the window
    // Word 5 is the centre word, so the tap at place t is window sample
    // 20 + j + f + t. The select carries f + 16 + j, which leaves 4 + t.
    genvar tap;
    generate
        for (tap = 0; tap < INTERP_TAPS; tap = tap + 1) begin : tap_select
            localparam integer BASE = 4 + tap - CENTRE;

            wire [5:0] place;
            reg [11:0] sample;

            assign place = BASE[5:0] + select;

            always @(posedge core_clk or negedge rst_n) begin
                if (!rst_n) begin
                    sample <= 12'd0;
                end else begin
                    sample <= window[12*place +: 12];
                end
            end

            assign taps[12*tap +: 12] = sample;
        end
    endgenerate

endmodule
