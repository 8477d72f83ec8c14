// Table pin timing check

module scp_table_pin_check (
    input wire        clk,
    input wire        enable,
    input wire        write_enable,
    input wire [7:0]  address,
    input wire [63:0] write_data
);

    timeunit 1ns;
    timeprecision 1ps;

    realtime rise_time = -1.0;
    int edges = 0;
    int changes = 0;
    int moves = 0;

    always @(posedge clk) begin
        rise_time = $realtime;
        edges++;
    end

    // Flag any pin change outside the timestep of a clk rising edge
    // A change later in the cycle falls in the macro's address hold window or
    // in the setup window of the next edge, which a zero-delay run hides.
    always @(enable or write_enable or address or write_data) begin
        if (rise_time >= 0.0) begin
            if ($realtime == rise_time) begin
                changes++;
            end else begin
                moves++;
                if (moves <= 5)
                    $display("BENCH FAIL %m: table pins moved at %0.3f ns, %0.3f ns after the core_clk rising edge (enable %b, write_enable %b, address %0d)",
                             $realtime, $realtime - rise_time, enable, write_enable, address);
            end
        end
    end

    // Report the activity seen, so that a checker left unbound or idle shows
    final
        $display("TABLE PIN CHECK %m: %0d clk edges, %0d pin changes at an edge, %0d between edges",
                 edges, changes, moves);

endmodule

bind scp_sram_1p256x64 scp_table_pin_check u_pin_check (
    .clk          (clk),
    .enable       (enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data)
);
