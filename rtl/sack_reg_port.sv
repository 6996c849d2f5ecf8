// ============================================================================
// sack_reg_port.sv : register port handshake on the register clock
// ============================================================================

module sack_reg_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Host side
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    // Core side
    output logic        request,
    output logic        write,
    output logic [7:0]  address,
    output logic [31:0] write_data,
    input  logic        acknowledge,
    input  logic [31:0] read_data
);

    logic request_in;
    logic acknowledge_sync;
    logic acknowledge_out;
    logic load;
    logic accept;
    logic complete;
    logic payload_clk;
    logic read_data_clk;

    // Request input
    always_ff @(posedge clk) begin
        request_in <= reg_req;
    end

    // Acknowledge synchroniser
    sack_sync acknowledge_synchroniser (
        .clk      (clk),
        .data_in  (acknowledge),
        .data_out (acknowledge_sync)
    );

    // A new request is taken only once the core has dropped the acknowledge of
    // the previous one, which also covers a request withdrawn by reset.
    // The payload loads without the reset term, because the asynchronous reset
    // can reach the request flop and the gate latch on different sides of one
    // edge, and the request must never rise over the previous payload.
    assign load     = request_in && !request && !acknowledge_out && !acknowledge_sync;
    assign accept   = rst_n && load;
    assign complete = request && acknowledge_sync;

    // Handshake state
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            request         <= 1'b0;
            acknowledge_out <= 1'b0;
        end else begin
            if (accept)
                request <= 1'b1;
            else if (complete)
                request <= 1'b0;

            if (complete)
                acknowledge_out <= 1'b1;
            else if (!request_in && !acknowledge_sync)
                acknowledge_out <= 1'b0;
        end
    end

    assign reg_ack = acknowledge_out && rst_n;

    // Request payload
    sack_clock_gate payload_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
        write      <= reg_we;
        address    <= reg_addr;
        write_data <= reg_wdata;
    end

    // Read data
    sack_clock_gate read_data_gate (
        .clk         (clk),
        .enable      (complete),
        .test_enable (scan_en),
        .gated_clk   (read_data_clk)
    );

    always_ff @(posedge read_data_clk) begin
        reg_rdata <= read_data;
    end

endmodule
