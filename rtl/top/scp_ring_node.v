// Register ring node
module scp_ring_node (
    input  wire        ring_clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [15:0] ring_in_data,
    input  wire        ring_in_frame,
    output reg  [15:0] ring_out_data,
    output reg         ring_out_frame,
    output reg         access_request,
    output reg         access_write,
    output reg  [7:0]  access_address,
    output reg  [15:0] access_data,
    input  wire        access_acknowledge,
    input  wire [15:0] access_result,
    input  wire        core_ready
);

    localparam [7:0] ADDRESS_RESULT = 8'hff;

    // Synchronize the core's acknowledge and ready flag
    // Both synchronizers are cleared by the ring reset and refill together, so
    // a ready flag seen high also means the acknowledge has been refilled. That
    // is the reset guard.
    wire acknowledge_synced;
    wire core_ready_synced;

    scp_sync u_acknowledge_sync (
        .clk(ring_clk),
        .rst_n(rst_n),
        .d(access_acknowledge),
        .q(acknowledge_synced)
    );

    scp_sync u_core_ready_sync (
        .clk(ring_clk),
        .rst_n(rst_n),
        .d(core_ready),
        .q(core_ready_synced)
    );

    // Track the word position in a frame
    // A frame that was already under way when the node left reset is dropped
    // up to its end, so that its tail is never taken for a header.
    reg [1:0] word_index;
    reg frame_drop;

    always @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            word_index <= 2'd0;
            frame_drop <= 1'b1;
        end else if (!ring_in_frame) begin
            word_index <= 2'd0;
            frame_drop <= 1'b0;
        end else if (word_index != 2'd3) begin
            word_index <= word_index + 2'd1;
        end
    end

    wire frame_word = ring_in_frame & ~frame_drop;
    wire header_word = frame_word & (word_index == 2'd0);
    wire data_word = frame_word & (word_index == 2'd1);
    wire status_word = frame_word & (word_index == 2'd2);

    // Decide on the frame at its header
    reg access_start;
    wire [2:0] hop = ring_in_data[14:12];
    wire header_act = header_word & (hop == 3'd0);
    wire result_address = ring_in_data[7:0] == ADDRESS_RESULT;
    wire crossing_idle = ~access_start & ~access_request & ~acknowledge_synced;
    wire header_take = header_act & ~result_address & crossing_idle & core_ready_synced;
    wire header_busy = result_address ? ~crossing_idle : ~header_take;

    reg frame_act;
    reg frame_read;
    reg frame_take;
    reg frame_busy;

    always @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_act <= 1'b0;
            frame_read <= 1'b0;
            frame_take <= 1'b0;
            frame_busy <= 1'b0;
        end else if (header_word) begin
            frame_act <= header_act;
            frame_read <= ~ring_in_data[15];
            frame_take <= header_take;
            frame_busy <= header_busy;
        end
    end

    // Pass words on with one register stage
    reg [15:0] result;
    reg [15:0] out_data_next;

    always @(*) begin
        if (header_word) begin
            out_data_next = {ring_in_data[15], hop - 3'd1, ring_in_data[11:0]};
        end else if (data_word & frame_act & frame_read) begin
            out_data_next = result;
        end else if (status_word & frame_act) begin
            out_data_next = {ring_in_data[15:2], frame_busy, frame_take};
        end else begin
            out_data_next = ring_in_data;
        end
    end

    always @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_out_data <= 16'd0;
            ring_out_frame <= 1'b0;
        end else begin
            ring_out_data <= out_data_next;
            ring_out_frame <= frame_word;
        end
    end

    // Hold the access address and write flag
    // The holding registers have no reset, so that a ring reset cannot change
    // them while the core may still sample them.
    wire address_clk;

    scp_clock_gate u_address_gate (
        .clk(ring_clk),
        .enable(header_take),
        .test_enable(scan_en),
        .gated_clk(address_clk)
    );

    always @(posedge address_clk) begin
        access_address <= ring_in_data[7:0];
        access_write <= ring_in_data[15];
    end

    // Hold the write data
    wire data_load = data_word & frame_take;
    wire data_clk;

    scp_clock_gate u_data_gate (
        .clk(ring_clk),
        .enable(data_load & access_write),
        .test_enable(scan_en),
        .gated_clk(data_clk)
    );

    always @(posedge data_clk) begin
        access_data <= ring_in_data;
    end

    // Run the four-phase handshake
    // The request rises one cycle after the data are held.
    wire access_complete = access_request & acknowledge_synced;

    always @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            access_start <= 1'b0;
            access_request <= 1'b0;
        end else begin
            access_start <= data_load;
            if (access_start) begin
                access_request <= 1'b1;
            end else if (access_complete) begin
                access_request <= 1'b0;
            end
        end
    end

    // Capture the read result
    wire result_clk;

    scp_clock_gate u_result_gate (
        .clk(ring_clk),
        .enable(access_complete & ~access_write),
        .test_enable(scan_en),
        .gated_clk(result_clk)
    );

    always @(posedge result_clk) begin
        result <= access_result;
    end

endmodule
