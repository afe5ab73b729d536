// ----------------------------------------------------------------------------
// jota_erb_lockstep.sv  Two builds of jota_erb run in lockstep
// ----------------------------------------------------------------------------

// Takes the place of jota_erb under the testbench. The build under test
// (module jota_erb_new) drives the testbench; the reference (every module
// with suffix _ref) sees the same inputs. Every output is compared at each
// rising edge of every clock, and the first difference stops the run. The
// builds are release 2.1 and release 2.0, or with LOCKSTEP_COMPACT the
// ring memories' 1024x32 and 512x32 organizations of one source tree.
`timescale 1ns/1ps

module jota_erb (
    input  logic         core_clk,
    input  logic         fab_clk,
    input  logic         eth_rx_clk,
    input  logic         eth_tx_clk,
    input  logic         rio_clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [11:0]  scan_in,
    output logic [11:0]  scan_out,
    input  logic         ahb_hsel,
    input  logic [12:0]  ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic         ahb_hreadyout,
    output logic [31:0]  ahb_hrdata,
    output logic         ahb_hresp,
    output logic         irq,
    output logic [31:0]  eth_tx_tdata,
    output logic [3:0]   eth_tx_tkeep,
    output logic         eth_tx_tlast,
    output logic         eth_tx_tvalid,
    input  logic         eth_tx_tready,
    input  logic [31:0]  eth_rx_tdata,
    input  logic [3:0]   eth_rx_tkeep,
    input  logic         eth_rx_tlast,
    input  logic         eth_rx_tuser,
    input  logic         eth_rx_tvalid,
    output logic         eth_rx_tready,
    input  logic [31:0]  rio_rx_tdata,
    input  logic [3:0]   rio_rx_tkeep,
    input  logic         rio_rx_tlast,
    input  logic [7:0]   rio_rx_tdest,
    input  logic         rio_rx_tvalid,
    output logic         rio_rx_tready,
    output logic [31:0]  rio_tx_tdata,
    output logic [3:0]   rio_tx_tkeep,
    output logic         rio_tx_tlast,
    output logic         rio_tx_tuser,
    output logic [7:0]   rio_tx_tid,
    output logic         rio_tx_tvalid,
    input  logic         rio_tx_tready
);

`ifdef LOCKSTEP_COMPACT
    localparam string NEW_NAME = "the 1024x32 organization";
    localparam string REF_NAME = "the 512x32 organization";
`else
    localparam string NEW_NAME = "release 2.1";
    localparam string REF_NAME = "release 2.0";
`endif

    logic [11:0]  scan_out_ref;
    logic         ahb_hreadyout_ref;
    logic [31:0]  ahb_hrdata_ref;
    logic         ahb_hresp_ref;
    logic         irq_ref;
    logic [31:0]  eth_tx_tdata_ref;
    logic [3:0]   eth_tx_tkeep_ref;
    logic         eth_tx_tlast_ref;
    logic         eth_tx_tvalid_ref;
    logic         eth_rx_tready_ref;
    logic         rio_rx_tready_ref;
    logic [31:0]  rio_tx_tdata_ref;
    logic [3:0]   rio_tx_tkeep_ref;
    logic         rio_tx_tlast_ref;
    logic         rio_tx_tuser_ref;
    logic [7:0]   rio_tx_tid_ref;
    logic         rio_tx_tvalid_ref;

    jota_erb_new u_new (
        .core_clk      (core_clk),
        .fab_clk       (fab_clk),
        .eth_rx_clk    (eth_rx_clk),
        .eth_tx_clk    (eth_tx_clk),
        .rio_clk       (rio_clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hresp     (ahb_hresp),
        .irq           (irq),
        .eth_tx_tdata  (eth_tx_tdata),
        .eth_tx_tkeep  (eth_tx_tkeep),
        .eth_tx_tlast  (eth_tx_tlast),
        .eth_tx_tvalid (eth_tx_tvalid),
        .eth_tx_tready (eth_tx_tready),
        .eth_rx_tdata  (eth_rx_tdata),
        .eth_rx_tkeep  (eth_rx_tkeep),
        .eth_rx_tlast  (eth_rx_tlast),
        .eth_rx_tuser  (eth_rx_tuser),
        .eth_rx_tvalid (eth_rx_tvalid),
        .eth_rx_tready (eth_rx_tready),
        .rio_rx_tdata  (rio_rx_tdata),
        .rio_rx_tkeep  (rio_rx_tkeep),
        .rio_rx_tlast  (rio_rx_tlast),
        .rio_rx_tdest  (rio_rx_tdest),
        .rio_rx_tvalid (rio_rx_tvalid),
        .rio_rx_tready (rio_rx_tready),
        .rio_tx_tdata  (rio_tx_tdata),
        .rio_tx_tkeep  (rio_tx_tkeep),
        .rio_tx_tlast  (rio_tx_tlast),
        .rio_tx_tuser  (rio_tx_tuser),
        .rio_tx_tid    (rio_tx_tid),
        .rio_tx_tvalid (rio_tx_tvalid),
        .rio_tx_tready (rio_tx_tready)
    );

    jota_erb_ref u_ref (
        .core_clk      (core_clk),
        .fab_clk       (fab_clk),
        .eth_rx_clk    (eth_rx_clk),
        .eth_tx_clk    (eth_tx_clk),
        .rio_clk       (rio_clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out_ref),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout_ref),
        .ahb_hrdata    (ahb_hrdata_ref),
        .ahb_hresp     (ahb_hresp_ref),
        .irq           (irq_ref),
        .eth_tx_tdata  (eth_tx_tdata_ref),
        .eth_tx_tkeep  (eth_tx_tkeep_ref),
        .eth_tx_tlast  (eth_tx_tlast_ref),
        .eth_tx_tvalid (eth_tx_tvalid_ref),
        .eth_tx_tready (eth_tx_tready),
        .eth_rx_tdata  (eth_rx_tdata),
        .eth_rx_tkeep  (eth_rx_tkeep),
        .eth_rx_tlast  (eth_rx_tlast),
        .eth_rx_tuser  (eth_rx_tuser),
        .eth_rx_tvalid (eth_rx_tvalid),
        .eth_rx_tready (eth_rx_tready_ref),
        .rio_rx_tdata  (rio_rx_tdata),
        .rio_rx_tkeep  (rio_rx_tkeep),
        .rio_rx_tlast  (rio_rx_tlast),
        .rio_rx_tdest  (rio_rx_tdest),
        .rio_rx_tvalid (rio_rx_tvalid),
        .rio_rx_tready (rio_rx_tready_ref),
        .rio_tx_tdata  (rio_tx_tdata_ref),
        .rio_tx_tkeep  (rio_tx_tkeep_ref),
        .rio_tx_tlast  (rio_tx_tlast_ref),
        .rio_tx_tuser  (rio_tx_tuser_ref),
        .rio_tx_tid    (rio_tx_tid_ref),
        .rio_tx_tvalid (rio_tx_tvalid_ref),
        .rio_tx_tready (rio_tx_tready)
    );

    // Comparison
    // Outputs are sampled before the edge's updates, so each port is seen
    // settled once in every cycle of its own clock. Registers start from
    // different random values in the two builds where a run asks for
    // that, so the comparison starts at the first edge that sees rst_n low.
    logic armed = 1'b0;
    logic random_start;

    // A run from random register values starts the two builds with
    // different contents in storage without reset (FIFO entries, data
    // registers, SRAM words). There a stream's payload is compared only
    // while its valid is high, and its data only in the byte lanes that
    // tkeep marks: two copies of release 2.0 differ in the null lanes of
    // the last word of a frame (first at 34,307 ns at 8.333 ns).
    initial random_start = $test$plusargs("verilator+rand+reset+2");

    function automatic logic [31:0] kept_lanes(input logic [31:0] data, input logic [3:0] keep);
        for (int lane = 0; lane < 4; lane++)
            kept_lanes[8 * lane +: 8] = keep[lane] ? data[8 * lane +: 8] : 8'h00;
    endfunction

    always @(posedge core_clk or posedge fab_clk or posedge eth_rx_clk or posedge eth_tx_clk or posedge rio_clk) begin
        if (!rst_n)
            armed <= 1'b1;
    end

    always @(posedge core_clk or posedge fab_clk or posedge eth_rx_clk or posedge eth_tx_clk or posedge rio_clk) begin
        if (armed || !rst_n) begin
            if (scan_out !== scan_out_ref)
                $fatal(1, "LOCKSTEP DIFFERENCE at %0t: scan_out is %h in %s, %h in %s", $time, scan_out, NEW_NAME, scan_out_ref, REF_NAME);
            if (ahb_hreadyout !== ahb_hreadyout_ref)
                $fatal(1, "LOCKSTEP DIFFERENCE at %0t: ahb_hreadyout is %h in %s, %h in %s", $time, ahb_hreadyout, NEW_NAME, ahb_hreadyout_ref, REF_NAME);
            if (ahb_hrdata !== ahb_hrdata_ref)
                $fatal(1, "LOCKSTEP DIFFERENCE at %0t: ahb_hrdata is %h in %s, %h in %s", $time, ahb_hrdata, NEW_NAME, ahb_hrdata_ref, REF_NAME);
            if (ahb_hresp !== ahb_hresp_ref)
                $fatal(1, "LOCKSTEP DIFFERENCE at %0t: ahb_hresp is %h in %s, %h in %s", $time, ahb_hresp, NEW_NAME, ahb_hresp_ref, REF_NAME);
            if (irq !== irq_ref)
                $fatal(1, "LOCKSTEP DIFFERENCE at %0t: irq is %h in %s, %h in %s", $time, irq, NEW_NAME, irq_ref, REF_NAME);
            if (random_start ? eth_tx_tvalid && kept_lanes(eth_tx_tdata, eth_tx_tkeep) !== kept_lanes(eth_tx_tdata_ref, eth_tx_tkeep)
                             : eth_tx_tdata !== eth_tx_tdata_ref)
                $fatal(1, "LOCKSTEP DIFFERENCE at %0t: eth_tx_tdata is %h in %s, %h in %s", $time, eth_tx_tdata, NEW_NAME, eth_tx_tdata_ref, REF_NAME);
            if (eth_tx_tkeep !== eth_tx_tkeep_ref && (!random_start || eth_tx_tvalid))
                $fatal(1, "LOCKSTEP DIFFERENCE at %0t: eth_tx_tkeep is %h in %s, %h in %s", $time, eth_tx_tkeep, NEW_NAME, eth_tx_tkeep_ref, REF_NAME);
            if (eth_tx_tlast !== eth_tx_tlast_ref && (!random_start || eth_tx_tvalid))
                $fatal(1, "LOCKSTEP DIFFERENCE at %0t: eth_tx_tlast is %h in %s, %h in %s", $time, eth_tx_tlast, NEW_NAME, eth_tx_tlast_ref, REF_NAME);
            if (eth_tx_tvalid !== eth_tx_tvalid_ref)
                $fatal(1, "LOCKSTEP DIFFERENCE at %0t: eth_tx_tvalid is %h in %s, %h in %s", $time, eth_tx_tvalid, NEW_NAME, eth_tx_tvalid_ref, REF_NAME);
            if (eth_rx_tready !== eth_rx_tready_ref)
                $fatal(1, "LOCKSTEP DIFFERENCE at %0t: eth_rx_tready is %h in %s, %h in %s", $time, eth_rx_tready, NEW_NAME, eth_rx_tready_ref, REF_NAME);
            if (rio_rx_tready !== rio_rx_tready_ref)
                $fatal(1, "LOCKSTEP DIFFERENCE at %0t: rio_rx_tready is %h in %s, %h in %s", $time, rio_rx_tready, NEW_NAME, rio_rx_tready_ref, REF_NAME);
            if (random_start ? rio_tx_tvalid && kept_lanes(rio_tx_tdata, rio_tx_tkeep) !== kept_lanes(rio_tx_tdata_ref, rio_tx_tkeep)
                             : rio_tx_tdata !== rio_tx_tdata_ref)
                $fatal(1, "LOCKSTEP DIFFERENCE at %0t: rio_tx_tdata is %h in %s, %h in %s", $time, rio_tx_tdata, NEW_NAME, rio_tx_tdata_ref, REF_NAME);
            if (rio_tx_tkeep !== rio_tx_tkeep_ref && (!random_start || rio_tx_tvalid))
                $fatal(1, "LOCKSTEP DIFFERENCE at %0t: rio_tx_tkeep is %h in %s, %h in %s", $time, rio_tx_tkeep, NEW_NAME, rio_tx_tkeep_ref, REF_NAME);
            if (rio_tx_tlast !== rio_tx_tlast_ref && (!random_start || rio_tx_tvalid))
                $fatal(1, "LOCKSTEP DIFFERENCE at %0t: rio_tx_tlast is %h in %s, %h in %s", $time, rio_tx_tlast, NEW_NAME, rio_tx_tlast_ref, REF_NAME);
            if (rio_tx_tuser !== rio_tx_tuser_ref && (!random_start || rio_tx_tvalid))
                $fatal(1, "LOCKSTEP DIFFERENCE at %0t: rio_tx_tuser is %h in %s, %h in %s", $time, rio_tx_tuser, NEW_NAME, rio_tx_tuser_ref, REF_NAME);
            if (rio_tx_tid !== rio_tx_tid_ref && (!random_start || rio_tx_tvalid))
                $fatal(1, "LOCKSTEP DIFFERENCE at %0t: rio_tx_tid is %h in %s, %h in %s", $time, rio_tx_tid, NEW_NAME, rio_tx_tid_ref, REF_NAME);
            if (rio_tx_tvalid !== rio_tx_tvalid_ref)
                $fatal(1, "LOCKSTEP DIFFERENCE at %0t: rio_tx_tvalid is %h in %s, %h in %s", $time, rio_tx_tvalid, NEW_NAME, rio_tx_tvalid_ref, REF_NAME);
        end
    end

endmodule
