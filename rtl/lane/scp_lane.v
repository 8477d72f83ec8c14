// Lane partition

module scp_lane #(
    parameter INTERP_TAPS = 3
) (
    input wire core_clk,
    input wire rst_n,
    input wire [11:0] adc_sample,
    output wire [13:0] dac_code,
    output wire [15:0] history_out,
    output wire [15:0] difference_out,
    input wire [63:0] history_in,
    input wire [63:0] difference_in,
    input wire [63:0] coef_word,
    input wire ctrl_slot,
    input wire [8:0] ctrl_read_offset,
    input wire [8:0] ctrl_delay,
    input wire [1:0] lane_id,
    input wire scan_en,
    input wire test_mode,
    input wire [5:0] scan_in,
    output wire [5:0] scan_out
);

    // History read lead R
    localparam READ_LEAD = 12;

    wire lane_rst_n;

    // Synchronize the lane reset
    scp_reset_sync u_reset_sync (
        .clk       (core_clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (lane_rst_n)
    );

    // Register the static north inputs
    reg [1:0] lane_index;
    reg [8:0] read_offset;

    always @(posedge core_clk or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            lane_index <= 2'd0;
            read_offset <= 9'd0;
        end else begin
            lane_index <= lane_id;
            read_offset <= ctrl_read_offset;
        end
    end

    // Register the ADC sample
    reg [11:0] sample;

    always @(posedge core_clk or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            sample <= 12'd0;
        end else begin
            sample <= adc_sample;
        end
    end

    // Advance the history pointers
    // The read address is registered before the store samples it, so it
    // leads the write address by R + 1 - Q when it is loaded.
    reg [8:0] history_write_address;
    reg [8:0] history_read_address;

    always @(posedge core_clk or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            history_write_address <= 9'd0;
            history_read_address <= 9'd0;
        end else begin
            history_write_address <= history_write_address + 9'd1;
            history_read_address <= history_write_address + read_offset + READ_LEAD + 1;
        end
    end

    // History store
    wire [15:0] history_read_data;

    scp_sram_2p512x16 u_history (
        .clk           (core_clk),
        .write_enable  (1'b1),
        .write_address (history_write_address),
        .write_data    ({{4{sample[11]}}, sample}),
        .read_enable   (1'b1),
        .read_address  (history_read_address),
        .read_data     (history_read_data)
    );

    // Capture read data at the store's pins
    // The store holds the sample sign-extended, so its 12 low bits carry it.
    reg [11:0] history_sample;

    always @(posedge core_clk or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            history_sample <= 12'd0;
        end else begin
            history_sample <= history_read_data[11:0];
        end
    end

    assign history_out = {{4{history_sample[11]}}, history_sample};

    // Hold the slot word from its strobe
    wire slot_clk;
    reg [63:0] slot_word;

    scp_clock_gate u_slot_gate (
        .clk         (core_clk),
        .enable      (ctrl_slot),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
    );

    always @(posedge slot_clk or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            slot_word <= 64'd0;
        end else begin
            slot_word <= coef_word;
        end
    end

    // Delay the slot strobe
    // Bit n enables stage n + 1 of the coefficient pipeline, and bit 13
    // loads the equalizer taps of the slot.
    reg [13:0] slot_strobe;

    always @(posedge core_clk or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            slot_strobe <= 14'd0;
        end else begin
            slot_strobe <= {slot_strobe[12:0], ctrl_slot};
        end
    end

    // Interpolate the previous turn
    wire [5:0] select;
    wire [12*INTERP_TAPS-1:0] coefficients;
    wire [12*INTERP_TAPS-1:0] taps;

    scp_lane_coefficients #(
        .INTERP_TAPS (INTERP_TAPS)
    ) u_coefficients (
        .core_clk     (core_clk),
        .rst_n        (lane_rst_n),
        .scan_en      (scan_en),
        .slot_strobe  (slot_strobe[8:0]),
        .offset       (slot_word[62:48]),
        .lane_index   (lane_index),
        .select       (select),
        .coefficients (coefficients)
    );

    scp_lane_window #(
        .INTERP_TAPS (INTERP_TAPS)
    ) u_window (
        .core_clk   (core_clk),
        .rst_n      (lane_rst_n),
        .history_in (history_in),
        .select     (select),
        .taps       (taps)
    );

    scp_lane_interpolator #(
        .INTERP_TAPS (INTERP_TAPS)
    ) u_interpolator (
        .core_clk     (core_clk),
        .rst_n        (lane_rst_n),
        .taps         (taps),
        .coefficients (coefficients),
        .sample       (sample),
        .difference   (difference_out)
    );

    // Equalize and gate
    wire [47:0] equalizer_taps;
    wire gate;
    wire [13:0] code;

    scp_lane_slot_buffer u_slot_buffer (
        .core_clk     (core_clk),
        .rst_n        (lane_rst_n),
        .scan_en      (scan_en),
        .write_strobe (slot_strobe[0]),
        .read_strobe  (slot_strobe[13]),
        .slot_fields  ({slot_word[63], slot_word[47:0]}),
        .taps         (equalizer_taps),
        .gate         (gate)
    );

    scp_lane_equalizer u_equalizer (
        .core_clk      (core_clk),
        .rst_n         (lane_rst_n),
        .difference_in (difference_in),
        .lane_index    (lane_index),
        .taps          (equalizer_taps),
        .gate          (gate),
        .code          (code)
    );

    // Delay the codes
    wire [8:0] delay_write_address;
    wire [8:0] delay_read_address;
    wire [15:0] delay_read_data;

    scp_sram_2p512x16 u_delay (
        .clk           (core_clk),
        .write_enable  (1'b1),
        .write_address (delay_write_address),
        .write_data    ({{2{code[13]}}, code}),
        .read_enable   (1'b1),
        .read_address  (delay_read_address),
        .read_data     (delay_read_data)
    );

    scp_lane_delay_control u_delay_control (
        .core_clk      (core_clk),
        .rst_n         (lane_rst_n),
        .ctrl_delay    (ctrl_delay),
        .read_data     (delay_read_data[13:0]),
        .write_address (delay_write_address),
        .read_address  (delay_read_address),
        .dac_code      (dac_code)
    );

    // Leave the chains open until scan insertion
    assign scan_out = 6'd0;

endmodule
