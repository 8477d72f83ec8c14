// Core register file
module scp_register_file (
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        access_request,
    input  wire        access_write,
    input  wire [7:0]  access_address,
    input  wire [15:0] access_data,
    output reg         access_acknowledge,
    output reg  [15:0] access_result,
    output reg         core_ready,
    output reg         run,
    output reg  [11:0] nominal_length,
    output wire        swap_request,
    output reg  [8:0]  delay,
    output reg         table_write,
    output reg         table_read,
    output reg  [7:0]  table_address,
    output wire [63:0] table_staging,
    input  wire [21:0] turn_length,
    input  wire [1:0]  mode,
    input  wire        active_table,
    input  wire        swap_pending,
    input  wire        swap_settling,
    input  wire        marker_rejected,
    input  wire        marker_missing,
    input  wire        clip_event,
    input  wire [63:0] table_read_word,
    input  wire        table_read_done
);

    localparam [7:0] ADDRESS_CONTROL = 8'h00;
    localparam [7:0] ADDRESS_TURN_NOMINAL = 8'h01;
    localparam [7:0] ADDRESS_DELAY = 8'h02;
    localparam [7:0] ADDRESS_STATUS = 8'h03;
    localparam [7:0] ADDRESS_REJECT_COUNT = 8'h04;
    localparam [7:0] ADDRESS_MISSING_COUNT = 8'h05;
    localparam [7:0] ADDRESS_TURN_LENGTH = 8'h06;
    localparam [7:0] ADDRESS_TURN_FRACTION = 8'h07;
    localparam [7:0] ADDRESS_TABLE_ADDR = 8'h08;
    localparam [7:0] ADDRESS_TABLE_DATA0 = 8'h09;
    localparam [7:0] ADDRESS_TABLE_DATA1 = 8'h0a;
    localparam [7:0] ADDRESS_TABLE_DATA2 = 8'h0b;
    localparam [7:0] ADDRESS_TABLE_DATA3 = 8'h0c;
    localparam [7:0] ADDRESS_TABLE_CMD = 8'h0d;
    localparam [7:0] ADDRESS_SCRATCH = 8'h0e;
    localparam [7:0] ADDRESS_ID = 8'h0f;
    localparam [15:0] BLOCK_ID = 16'h5c01;

    // Synchronize the ring request
    wire request_synced;

    scp_sync u_request_sync (
        .clk(core_clk),
        .rst_n(rst_n),
        .d(access_request),
        .q(request_synced)
    );

    // Acknowledge the access and flag the core ready
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            access_acknowledge <= 1'b0;
            core_ready <= 1'b0;
        end else begin
            access_acknowledge <= request_synced;
            core_ready <= 1'b1;
        end
    end

    // Mark an access replayed after a core reset
    // A request still high when the core leaves reset was raised for the state
    // before the reset. Until the core has seen the request low, a table
    // command would use the cleared TABLE_ADDR and staging word, so it is
    // acknowledged and dropped.
    reg request_valid;
    reg replay;

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
            replay <= 1'b1;
        end else begin
            request_valid <= core_ready;
            if (request_valid & ~request_synced) begin
                replay <= 1'b0;
            end
        end
    end

    wire perform = request_synced & ~access_acknowledge;
    wire write_strobe = perform & access_write;
    wire read_strobe = perform & ~access_write;

    // Decode the register writes
    wire write_control = write_strobe & (access_address == ADDRESS_CONTROL);
    wire write_nominal = write_strobe & (access_address == ADDRESS_TURN_NOMINAL);
    wire write_delay = write_strobe & (access_address == ADDRESS_DELAY);
    wire write_table_address = write_strobe & (access_address == ADDRESS_TABLE_ADDR);
    wire write_command = write_strobe & (access_address == ADDRESS_TABLE_CMD);
    wire write_scratch = write_strobe & (access_address == ADDRESS_SCRATCH);
    wire [3:0] write_staging;

    assign write_staging[0] = write_strobe & (access_address == ADDRESS_TABLE_DATA0);
    assign write_staging[1] = write_strobe & (access_address == ADDRESS_TABLE_DATA1);
    assign write_staging[2] = write_strobe & (access_address == ADDRESS_TABLE_DATA2);
    assign write_staging[3] = write_strobe & (access_address == ADDRESS_TABLE_DATA3);

    assign swap_request = write_control & access_data[1];
    wire clear = write_control & access_data[2];

    // Control
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            run <= 1'b0;
        end else if (write_control) begin
            run <= access_data[0];
        end
    end

    // Table commands
    // A standby write while a swap is pending, or in the cycle the swap takes
    // effect, is dropped and flagged, so no table goes active holding words of
    // two loads. These flops drive table pins and take no asynchronous reset.
    wire write_table = write_command & (access_data == 16'd1);
    wire read_table = write_command & (access_data == 16'd2);
    wire write_blocked = swap_pending | swap_settling | replay;

    always @(posedge core_clk) begin
        table_write <= write_table & ~write_blocked;
        table_read <= read_table & ~replay;
    end

    // Clear the table registers one edge into a core reset
    // TABLE_ADDR and the staging word drive table pins, so they clear
    // synchronously. The reset copy trails by one edge, so that an access
    // already on the pins when the reset falls keeps its address and data.
    reg table_reset_n;

    always @(posedge core_clk) begin
        table_reset_n <= rst_n;
    end

    // Nominal turn length
    wire nominal_clk;

    scp_clock_gate u_nominal_gate (
        .clk(core_clk),
        .enable(write_nominal),
        .test_enable(scan_en),
        .gated_clk(nominal_clk)
    );

    always @(posedge nominal_clk or negedge rst_n) begin
        if (!rst_n) begin
            nominal_length <= 12'd2048;
        end else if (access_data[11:0] < 12'd512) begin
            nominal_length <= 12'd512;
        end else if (access_data[11:0] > 12'd2048) begin
            nominal_length <= 12'd2048;
        end else begin
            nominal_length <= access_data[11:0];
        end
    end

    // Delay setting
    wire delay_clk;

    scp_clock_gate u_delay_gate (
        .clk(core_clk),
        .enable(write_delay),
        .test_enable(scan_en),
        .gated_clk(delay_clk)
    );

    always @(posedge delay_clk or negedge rst_n) begin
        if (!rst_n) begin
            delay <= 9'd0;
        end else if (access_data[8:0] == 9'd511) begin
            delay <= 9'd510;
        end else begin
            delay <= access_data[8:0];
        end
    end

    // Table address, stepped by each table command
    wire table_address_clk;

    scp_clock_gate u_table_address_gate (
        .clk(core_clk),
        .enable(write_table_address | table_write | table_read | ~table_reset_n),
        .test_enable(scan_en),
        .gated_clk(table_address_clk)
    );

    always @(posedge table_address_clk) begin
        if (!table_reset_n) begin
            table_address <= 8'd0;
        end else if (table_write | table_read) begin
            table_address <= table_address + 8'd1;
        end else begin
            table_address <= access_data[7:0];
        end
    end

    // Staging word
    genvar part;

    generate
        for (part = 0; part < 4; part = part + 1) begin : gen_staging
            wire staging_clk;
            reg [15:0] staging;

            scp_clock_gate u_staging_gate (
                .clk(core_clk),
                .enable(write_staging[part] | table_read_done | ~table_reset_n),
                .test_enable(scan_en),
                .gated_clk(staging_clk)
            );

            always @(posedge staging_clk) begin
                if (!table_reset_n) begin
                    staging <= 16'd0;
                end else if (table_read_done) begin
                    staging <= table_read_word[16 * part +: 16];
                end else begin
                    staging <= access_data;
                end
            end

            assign table_staging[16 * part +: 16] = staging;
        end
    endgenerate

    // Scratch register
    wire scratch_clk;
    reg [15:0] scratch;

    scp_clock_gate u_scratch_gate (
        .clk(core_clk),
        .enable(write_scratch),
        .test_enable(scan_en),
        .gated_clk(scratch_clk)
    );

    always @(posedge scratch_clk or negedge rst_n) begin
        if (!rst_n) begin
            scratch <= 16'd0;
        end else begin
            scratch <= access_data;
        end
    end

    // Status counters and sticky flags, cleared ahead of any increment
    reg [15:0] reject_count;
    reg [15:0] missing_count;
    reg clip;
    reg write_dropped;

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            reject_count <= 16'd0;
            missing_count <= 16'd0;
            clip <= 1'b0;
            write_dropped <= 1'b0;
        end else if (clear) begin
            reject_count <= 16'd0;
            missing_count <= 16'd0;
            clip <= 1'b0;
            write_dropped <= 1'b0;
        end else begin
            if (marker_rejected && (reject_count != 16'hffff)) begin
                reject_count <= reject_count + 16'd1;
            end
            if (marker_missing && (missing_count != 16'hffff)) begin
                missing_count <= missing_count + 16'd1;
            end
            if (clip_event) begin
                clip <= 1'b1;
            end
            if (write_table & write_blocked) begin
                write_dropped <= 1'b1;
            end
        end
    end

    // Select the read value
    reg [15:0] read_value;

    always @(*) begin
        case (access_address)
            ADDRESS_CONTROL: read_value = {14'd0, swap_pending, run};
            ADDRESS_TURN_NOMINAL: read_value = {4'd0, nominal_length};
            ADDRESS_DELAY: read_value = {7'd0, delay};
            ADDRESS_STATUS: read_value = {10'd0, write_dropped, clip, swap_pending, active_table, mode};
            ADDRESS_REJECT_COUNT: read_value = reject_count;
            ADDRESS_MISSING_COUNT: read_value = missing_count;
            ADDRESS_TURN_LENGTH: read_value = {4'd0, turn_length[21:10]};
            ADDRESS_TURN_FRACTION: read_value = {6'd0, turn_length[9:0]};
            ADDRESS_TABLE_ADDR: read_value = {8'd0, table_address};
            ADDRESS_TABLE_DATA0: read_value = table_staging[15:0];
            ADDRESS_TABLE_DATA1: read_value = table_staging[31:16];
            ADDRESS_TABLE_DATA2: read_value = table_staging[47:32];
            ADDRESS_TABLE_DATA3: read_value = table_staging[63:48];
            ADDRESS_SCRATCH: read_value = scratch;
            ADDRESS_ID: read_value = BLOCK_ID;
            default: read_value = 16'd0;
        endcase
    end

    // Hold the read result for the ring
    // No reset, so that a core reset cannot change the value while the ring
    // side may still sample it.
    wire result_clk;

    scp_clock_gate u_result_gate (
        .clk(core_clk),
        .enable(read_strobe),
        .test_enable(scan_en),
        .gated_clk(result_clk)
    );

    always @(posedge result_clk) begin
        access_result <= read_value;
    end

endmodule
