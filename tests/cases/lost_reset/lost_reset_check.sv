// -----------------------------------------------------------------------------
// lost_reset_check.sv : pipeline slot flags with and without the WB reset
// -----------------------------------------------------------------------------

module lost_reset_check #(
    parameter int RESET_EDGES = 4,
    parameter bit TEST_MODE   = 1'b0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic [1:0]  in_kind,
    input  logic [6:0]  in_conn,
    input  logic [31:0] in_first,
    input  logic [6:0]  in_length,
    input  logic        ack_ready
);

    (* gclk *) logic step;

    // Clock and reset assumptions
    // clk toggles on every step, and rst_n rises only after RESET_EDGES clk
    // rising edges at which it was low.
    logic       clk_before = 1'b0;
    logic       rst_n_before = 1'b0;
    logic [3:0] reset_edges = 4'd0;
    logic       clk_rise;

    assign clk_rise = clk && !clk_before;

    always_ff @(posedge step) begin
        clk_before   <= clk;
        rst_n_before <= rst_n;
        if (rst_n)
            reset_edges <= 4'd0;
        else if (clk_rise && reset_edges != 4'd15)
            reset_edges <= reset_edges + 4'd1;
    end

    always_comb begin
        assume (clk == !clk_before);
        if (rst_n && !rst_n_before)
            assume (reset_edges >= RESET_EDGES);
    end

    // Two copies, each with its reset synchroniser and output buffer
    logic         core_rst_n [2];
    logic         stall [2];
    logic         ack_push [2];
    logic [319:0] ack_entry [2];
    logic         done_valid [2];
    logic         busy [2];
    logic         ack_valid [2];
    logic         output_busy [2];

    for (genvar copy = 0; copy < 2; copy++) begin : core
        sack_reset_sync core_reset (
            .clk       (clk),
            .rst_n_in  (rst_n),
            .test_mode (TEST_MODE),
            .rst_n_out (core_rst_n[copy])
        );

        if (copy == 0) begin : design
            sack_pipeline pipeline (
                .clk (clk), .rst_n (core_rst_n[copy]), .scan_en (1'b0), .stall (stall[copy]),
                .in_valid (in_valid), .in_kind (in_kind), .in_conn (in_conn), .in_first (in_first),
                .in_length (in_length), .ack_push (ack_push[copy]), .ack_entry (ack_entry[copy]),
                .done_valid (done_valid[copy]), .done_read (), .read_ack (), .read_count0 (),
                .read_count1 (), .read_count2 (), .read_count3 (), .busy (busy[copy])
            );
        end else begin : mutant
            sack_pipeline_mutant pipeline (
                .clk (clk), .rst_n (core_rst_n[copy]), .scan_en (1'b0), .stall (stall[copy]),
                .in_valid (in_valid), .in_kind (in_kind), .in_conn (in_conn), .in_first (in_first),
                .in_length (in_length), .ack_push (ack_push[copy]), .ack_entry (ack_entry[copy]),
                .done_valid (done_valid[copy]), .done_read (), .read_ack (), .read_count0 (),
                .read_count1 (), .read_count2 (), .read_count3 (), .busy (busy[copy])
            );
        end

        sack_output ack_output (
            .clk         (clk),
            .rst_n       (core_rst_n[copy]),
            .scan_en     (1'b0),
            .ack_push    (ack_push[copy]),
            .ack_entry   (ack_entry[copy]),
            .stall       (stall[copy]),
            .ack_valid   (ack_valid[copy]),
            .ack_data    (),
            .ack_ready   (ack_ready),
            .busy        (output_busy[copy]),
            .count_ack   (),
            .count_stall ()
        );
    end

    // Slot flags and handshakes of both copies. The busy flag, which holds
    // wb_valid, is read by the control only out of reset.
    always_comb begin
        assert (ack_push[0] == ack_push[1] && done_valid[0] == done_valid[1]);
        assert (stall[0] == stall[1] && ack_valid[0] == ack_valid[1] && output_busy[0] == output_busy[1]);
        if (core_rst_n[0])
            assert (busy[0] == busy[1]);
    end

endmodule
