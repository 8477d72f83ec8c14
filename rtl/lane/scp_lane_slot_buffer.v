// Slot word buffer

module scp_lane_slot_buffer (
    input wire core_clk,
    input wire rst_n,
    input wire scan_en,
    input wire write_strobe,
    input wire read_strobe,
    input wire [48:0] slot_fields,
    output wire [47:0] taps,
    output wire gate
);

    // Seven entries cover the 13 cycles from write to read
    // A slot is written 13 cycles before it is read, and at most one slot in
    // that span is a one-cycle slot at a turn end.
    localparam ENTRIES = 7;

    reg [2:0] write_pointer;
    reg [2:0] read_pointer;

    // Advance the pointers with the slot strobes
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
        end else if (write_strobe) begin
            write_pointer <= write_pointer == ENTRIES - 1 ? 3'd0 : write_pointer + 3'd1;
        end
    end

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= 3'd0;
        end else if (read_strobe) begin
            read_pointer <= read_pointer == ENTRIES - 1 ? 3'd0 : read_pointer + 3'd1;
        end
    end

    // Write one entry per slot
    wire [49*ENTRIES-1:0] entries;

    genvar entry;
    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : slot_entry
            wire entry_clk;
            reg [48:0] held;

            scp_clock_gate u_gate (
                .clk         (core_clk),
                .enable      (write_strobe && write_pointer == entry),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n) begin
                    held <= 49'd0;
                end else begin
                    held <= slot_fields;
                end
            end

            assign entries[49*entry +: 49] = held;
        end
    endgenerate

    // Load the entry of the slot that reaches the equalizer
    wire read_clk;
    reg [48:0] current;

    scp_clock_gate u_read_gate (
        .clk         (core_clk),
        .enable      (read_strobe),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            current <= 49'd0;
        end else begin
            current <= entries[49*read_pointer +: 49];
        end
    end

    assign taps = current[47:0];
    assign gate = current[48];

endmodule
