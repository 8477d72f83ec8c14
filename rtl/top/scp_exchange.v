// Lane exchange
module scp_exchange (
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire [15:0] history0,
    input  wire [15:0] history1,
    input  wire [15:0] history2,
    input  wire [15:0] history3,
    input  wire [15:0] difference0,
    input  wire [15:0] difference1,
    input  wire [15:0] difference2,
    input  wire [15:0] difference3,
    output reg  [63:0] history_word,
    output reg  [63:0] difference_word
);

    // Register the four lanes' words
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            history_word <= 64'd0;
            difference_word <= 64'd0;
        end else begin
            history_word <= {history3, history2, history1, history0};
            difference_word <= {difference3, difference2, difference1, difference0};
        end
    end

endmodule
