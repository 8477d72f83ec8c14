// Delay store control

module scp_lane_delay_control (
    input wire core_clk,
    input wire rst_n,
    input wire [8:0] ctrl_delay,
    input wire [13:0] read_data,
    output reg [8:0] write_address,
    output reg [8:0] read_address,
    output reg [13:0] dac_code
);

    reg [8:0] setting;
    reg filled;
    reg read_valid;
    reg data_valid;
    reg code_valid;
    reg [13:0] read_code;

    // Register the delay setting
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            setting <= 9'd0;
        end else begin
            setting <= ctrl_delay;
        end
    end

    // Advance the write address and note the first wrap
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_address <= 9'd0;
            filled <= 1'b0;
        end else begin
            write_address <= write_address + 9'd1;
            if (write_address == 9'd511) begin
                filled <= 1'b1;
            end
        end
    end

    // Trail the write address by the setting
    // A row is valid once written since reset, which is the case when the
    // write address has passed the setting or has wrapped.
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_address <= 9'd0;
            read_valid <= 1'b0;
        end else begin
            read_address <= write_address - setting;
            read_valid <= filled || write_address >= setting;
        end
    end

    // Capture read data at the store's pins
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_code <= 14'd0;
            data_valid <= 1'b0;
            code_valid <= 1'b0;
        end else begin
            read_code <= read_data;
            data_valid <= read_valid;
            code_valid <= data_valid;
        end
    end

    // Drive the DAC code
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            dac_code <= 14'd0;
        end else if (code_valid) begin
            dac_code <= read_code;
        end else begin
            dac_code <= 14'd0;
        end
    end

endmodule
