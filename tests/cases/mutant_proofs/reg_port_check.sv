// -----------------------------------------------------------------------------
// reg_port_check.sv : acknowledge terms of the register port in reachable states
// -----------------------------------------------------------------------------

module reg_port_check #(
    parameter int RESET_EDGES = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        reg_clk,
    input  logic        reg_rst_n,
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    input  logic        rng_valid,
    input  logic [63:0] rng_data,
    input  logic        stall,
    input  logic        pipeline_busy,
    input  logic        output_busy,
    input  logic        done_valid,
    input  logic        done_read,
    input  logic [31:0] read_ack,
    input  logic [31:0] read_count,
    input  logic [1:0]  count_event
);

    (* gclk *) logic step;

    // Clock and reset assumptions
    // Every reg_clk period holds 8 to 11 clk rising edges (100 MHz against
    // 850 MHz to 1 GHz), and reg_rst_n rises only after RESET_EDGES reg_clk
    // rising edges at which it was low.
    logic       clk_before = 1'b0;
    logic       reg_clk_before = 1'b0;
    logic       reg_rst_n_before = 1'b0;
    logic [3:0] core_edges = 4'd8;
    logic [3:0] reset_edges = 4'd0;
    logic       clk_rise;
    logic       reg_clk_rise;

    assign clk_rise     = clk && !clk_before;
    assign reg_clk_rise = reg_clk && !reg_clk_before;

    always_ff @(posedge step) begin
        clk_before       <= clk;
        reg_clk_before   <= reg_clk;
        reg_rst_n_before <= reg_rst_n;
        if (reg_clk_rise)
            core_edges <= 4'd0;
        else if (clk_rise && core_edges != 4'd15)
            core_edges <= core_edges + 4'd1;
        if (reg_rst_n)
            reset_edges <= 4'd0;
        else if (reg_clk_rise && reset_edges != 4'd15)
            reset_edges <= reset_edges + 4'd1;
    end

    always_comb begin
        if (reg_clk_rise)
            assume ({1'b0, core_edges} + {4'd0, clk_rise} >= 5'd8);
        assume ({1'b0, core_edges} + {4'd0, clk_rise && !reg_clk_rise} <= 5'd11);
        if (reg_rst_n && !reg_rst_n_before)
            assume (reset_edges >= RESET_EDGES);
    end

    // Register port, core control and input side, as written
    logic        register_rst_n;
    logic        core_rst_n;
    logic        request;
    logic        write;
    logic [7:0]  address;
    logic [31:0] write_data;
    logic        acknowledge;
    logic [31:0] read_data;
    logic        enable;
    logic        ready;
    logic        sweep_request;
    logic        sweep_last;
    logic        command_valid;
    logic [1:0]  command_kind;
    logic [6:0]  command_connection;
    logic [31:0] command_base;
    logic        command_taken;
    logic        ingest_busy;
    logic        count_range;
    logic        count_malformed;
    logic        request_in;
    logic        acknowledge_out;
    logic        acknowledge_sync;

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

    // The three handshake registers are brought out as ports by the script
    sack_reg_port reg_port (
        .clk              (reg_clk),
        .rst_n            (register_rst_n),
        .scan_en          (1'b0),
        .reg_req          (port_req),
        .reg_we           (reg_we),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_ack          (),
        .reg_rdata        (),
        .request          (request),
        .write            (write),
        .address          (address),
        .write_data       (write_data),
        .acknowledge      (acknowledge),
        .read_data        (read_data),
        .request_in       (request_in),
        .acknowledge_out  (acknowledge_out),
        .acknowledge_sync (acknowledge_sync)
    );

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
        .enable             (enable),
        .ready              (ready),
        .sweep_request      (sweep_request),
        .sweep_last         (sweep_last),
        .command_valid      (command_valid),
        .command_kind       (command_kind),
        .command_connection (command_connection),
        .command_base       (command_base),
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
        .count_stall        (count_event[1])
    );

    // Host
    // A host clocked by reg_clk samples reg_ack at an edge and changes its
    // request only there (interface specification, section 2.4): it raises
    // the request while reg_ack is low, and lowers it while reg_ack is high or
    // while reg_rst_n withdraws it. Without REGISTERED_HOST the request is free.
    logic port_req;
`ifdef REGISTERED_HOST
    logic host_req;
    logic host_ack;
    always_ff @(posedge reg_clk) begin
        host_req <= reg_req;
    end
    assign host_ack = acknowledge_out && register_rst_n;
    always_comb begin
        if (reg_req && !host_req)
            assume (!host_ack);
        if (!reg_req && host_req)
            assume (host_ack || !reg_rst_n);
    end
    assign port_req = host_req;
`else
    assign port_req = reg_req;
`endif

    // The input side gives the reset sweep its real length
    sack_ingest ingest (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (1'b0),
        .rng_valid          (rng_valid),
        .rng_data           (rng_data),
        .rng_ready          (),
        .enable             (enable),
        .ready              (ready),
        .sweep_request      (sweep_request),
        .sweep_last         (sweep_last),
        .command_valid      (command_valid),
        .command_kind       (command_kind),
        .command_connection (command_connection),
        .command_base       (command_base),
        .command_taken      (command_taken),
        .busy               (ingest_busy),
        .count_range        (count_range),
        .count_malformed    (count_malformed),
        .stall              (stall),
        .in_valid           (),
        .in_kind            (),
        .in_conn            (),
        .in_first           (),
        .in_length          ()
    );

    // The mutated term differs from the written one only where the port would
    // take a request with the acknowledge synchroniser still high. Where it
    // never does, both ports pass through the same states for every input.
    always_comb begin
`ifdef OTHER_MUTANT
        assert (!(register_rst_n && request_in && !request && !acknowledge_sync) || !acknowledge_out);
`elsif ACKNOWLEDGE_HOLD
        assert (!(register_rst_n && acknowledge_out && !request && !request_in) || !acknowledge_sync);
`else
        assert (!(register_rst_n && request_in && !request && !acknowledge_out) || !acknowledge_sync);
`endif
    end

endmodule
