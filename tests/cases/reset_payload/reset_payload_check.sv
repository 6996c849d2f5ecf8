// -----------------------------------------------------------------------------
// reset_payload_check.sv : payload the core takes across a skewed reset
// -----------------------------------------------------------------------------

module reset_payload_check #(
    parameter bit SKEW       = 1'b1,
    parameter int MIN_EDGES  = 2,
    parameter bit LEGAL_HOST = 1'b0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        reg_clk,
    input  logic        reg_rst_n,
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    input  logic        port_lags,
    input  logic        gate_lags,
    input  logic        sweep_last,
    input  logic        command_taken,
    input  logic        ingest_busy,
    input  logic        count_range,
    input  logic        count_malformed,
    input  logic        pipeline_busy,
    input  logic        output_busy,
    input  logic        done_valid,
    input  logic        done_read,
    input  logic [31:0] read_ack,
    input  logic [31:0] read_count,
    input  logic [1:0]  count_event
);

    (* gclk *) logic step;

    // Clock assumptions
    // Every reg_clk period holds at least MIN_EDGES clk rising edges and has
    // no upper bound. Two edges is the slowest clk that the interface allows,
    // 2.5 times reg_clk, less the half cycle kept for the crossing delay and
    // the clock skew, which this model leaves out.
    logic       clk_before = 1'b0;
    logic       reg_clk_before = 1'b0;
    logic [3:0] core_edges = 4'd8;
    logic       clk_rise;
    logic       reg_clk_rise;

    assign clk_rise     = clk && !clk_before;
    assign reg_clk_rise = reg_clk && !reg_clk_before;

    always_ff @(posedge step) begin
        clk_before     <= clk;
        reg_clk_before <= reg_clk;
        if (reg_clk_rise)
            core_edges <= 4'd0;
        else if (clk_rise && core_edges != 4'd15)
            core_edges <= core_edges + 4'd1;
    end

    always_comb begin
        if (reg_clk_rise)
            assume ({1'b0, core_edges} + {4'd0, clk_rise} >= 5'(MIN_EDGES));
    end

    // Host
    // The host is clocked by reg_clk, so its outputs change only on a rising
    // edge, and it holds the payload stable while reg_req stays high. It may
    // otherwise lower and raise reg_req freely. With LEGAL_HOST it also keeps
    // the handshake, lowering reg_req only once it has seen reg_ack or the
    // register reset and raising it only while reg_ack is low.
    logic        reg_req_before = 1'b0;
    logic [40:0] host_before = '0;
    logic        reg_ack;
    logic        reg_ack_before = 1'b0;
    logic        reg_rst_n_before = 1'b0;

    always_ff @(posedge step) begin
        reg_req_before   <= reg_req;
        host_before      <= {reg_we, reg_addr, reg_wdata};
        reg_ack_before   <= reg_ack;
        reg_rst_n_before <= reg_rst_n;
    end

    always_comb begin
        if (!reg_clk_rise)
            assume ({reg_req, reg_we, reg_addr, reg_wdata} == {reg_req_before, host_before});
        if (reg_req && reg_req_before)
            assume ({reg_we, reg_addr, reg_wdata} == host_before);
        if (LEGAL_HOST && reg_req_before && !reg_req)
            assume (reg_ack_before || !reg_rst_n_before);
        if (LEGAL_HOST && !reg_req_before && reg_req)
            assume (!reg_ack_before);
    end

    // Resets
    logic register_rst_n;
    logic core_rst_n;

    sack_reset_sync register_reset (
        .clk       (reg_clk),
        .rst_n_in  (reg_rst_n),
        .test_mode (1'b0),
        .rst_n_out (register_rst_n)
    );

    sack_reset_sync core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (1'b0),
        .rst_n_out (core_rst_n)
    );

    // Reset skew
    // The synchronised reset falls asynchronously and reaches the handshake
    // flops and the payload gate latch by separate paths. At the edge where it
    // asserts, either path may still carry the released level, chosen freely
    // when it falls, and from the next reg_clk edge both see it. It releases
    // on a reg_clk edge, so both paths see the release alike.
    logic register_rst_n_before = 1'b0;
    logic port_held = 1'b0;
    logic gate_held = 1'b0;
    logic reset_fall;
    logic port_hold;
    logic gate_hold;
    logic port_rst_n;
    logic gate_rst_n;

    assign reset_fall = register_rst_n_before && !register_rst_n;
    assign port_hold  = SKEW && ((reset_fall && port_lags) || (port_held && !reg_clk_rise));
    assign gate_hold  = SKEW && ((reset_fall && gate_lags) || (gate_held && !reg_clk_rise));
    assign port_rst_n = register_rst_n || port_hold;
    assign gate_rst_n = register_rst_n || gate_hold;

    always_ff @(posedge step) begin
        register_rst_n_before <= register_rst_n;
        port_held             <= port_hold;
        gate_held             <= gate_hold;
    end

    // Register port and core control
    logic        request;
    logic        write;
    logic [7:0]  address;
    logic [31:0] write_data;
    logic        acknowledge;
    logic [31:0] read_data;
    logic        take;

    sack_reg_port reg_port (
        .clk         (reg_clk),
        .rst_n       (port_rst_n),
        .gate_rst_n  (gate_rst_n),
        .scan_en     (1'b0),
        .reg_req     (reg_req),
        .reg_we      (reg_we),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (reg_ack),
        .reg_rdata   (),
        .request     (request),
        .write       (write),
        .address     (address),
        .write_data  (write_data),
        .acknowledge (acknowledge),
        .read_data   (read_data)
    );

    // The input side and the pipeline are left free, which covers a sweep of
    // any length and any command timing.
    sack_control control (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (1'b0),
        .request            (request),
        .write              (write),
        .address            (address),
        .write_data         (write_data),
        .acknowledge        (acknowledge),
        .read_data          (read_data),
        .enable             (),
        .ready              (),
        .sweep_request      (),
        .sweep_last         (sweep_last),
        .command_valid      (),
        .command_kind       (),
        .command_connection (),
        .command_base       (),
        .command_taken      (command_taken),
        .ingest_busy        (ingest_busy),
        .count_range        (count_range),
        .count_malformed    (count_malformed),
        .pipeline_busy      (pipeline_busy),
        .done_valid         (done_valid),
        .done_read          (done_read),
        .read_ack           (read_ack),
        .read_count0        (read_count),
        .read_count1        (read_count),
        .read_count2        (read_count),
        .read_count3        (read_count),
        .output_busy        (output_busy),
        .count_ack          (count_event[0]),
        .count_stall        (count_event[1]),
        .take               (take)
    );

    // Payload of the request
    // The host payload is recorded as the port flops sample it, on the
    // reg_clk edge where request rises, with whether the gate path saw the
    // reset at that edge.
    logic        request_before = 1'b0;
    logic        gate_rst_n_before = 1'b0;
    logic [40:0] record = '0;
    logic        record_in_reset = 1'b0;

    always_ff @(posedge step) begin
        request_before    <= request;
        gate_rst_n_before <= gate_rst_n;
        if (request && !request_before) begin
            record          <= host_before;
            record_in_reset <= !gate_rst_n_before;
        end
    end

    always_comb begin
        if (take)
            assert ({write, address, write_data} == record);
        cover (take && core_rst_n && record_in_reset);
    end

endmodule
