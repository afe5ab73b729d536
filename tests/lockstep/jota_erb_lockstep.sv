// ----------------------------------------------------------------------------
// jota_erb_lockstep.sv  Release 2.1 and release 2.0 run in lockstep
// ----------------------------------------------------------------------------

// Takes the place of jota_erb under the testbench. Release 2.1 (module
// jota_erb_new) drives the testbench; release 2.0 (every module with suffix
// _r20) sees the same inputs. Every output is compared at each rising edge
// of every clock, and the first difference stops the run.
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

    logic [11:0]  scan_out_r20;
    logic         ahb_hreadyout_r20;
    logic [31:0]  ahb_hrdata_r20;
    logic         ahb_hresp_r20;
    logic         irq_r20;
    logic [31:0]  eth_tx_tdata_r20;
    logic [3:0]   eth_tx_tkeep_r20;
    logic         eth_tx_tlast_r20;
    logic         eth_tx_tvalid_r20;
    logic         eth_rx_tready_r20;
    logic         rio_rx_tready_r20;
    logic [31:0]  rio_tx_tdata_r20;
    logic [3:0]   rio_tx_tkeep_r20;
    logic         rio_tx_tlast_r20;
    logic         rio_tx_tuser_r20;
    logic [7:0]   rio_tx_tid_r20;
    logic         rio_tx_tvalid_r20;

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

    jota_erb_r20 u_r20 (
        .core_clk      (core_clk),
        .fab_clk       (fab_clk),
        .eth_rx_clk    (eth_rx_clk),
        .eth_tx_clk    (eth_tx_clk),
        .rio_clk       (rio_clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out_r20),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout_r20),
        .ahb_hrdata    (ahb_hrdata_r20),
        .ahb_hresp     (ahb_hresp_r20),
        .irq           (irq_r20),
        .eth_tx_tdata  (eth_tx_tdata_r20),
        .eth_tx_tkeep  (eth_tx_tkeep_r20),
        .eth_tx_tlast  (eth_tx_tlast_r20),
        .eth_tx_tvalid (eth_tx_tvalid_r20),
        .eth_tx_tready (eth_tx_tready),
        .eth_rx_tdata  (eth_rx_tdata),
        .eth_rx_tkeep  (eth_rx_tkeep),
        .eth_rx_tlast  (eth_rx_tlast),
        .eth_rx_tuser  (eth_rx_tuser),
        .eth_rx_tvalid (eth_rx_tvalid),
        .eth_rx_tready (eth_rx_tready_r20),
        .rio_rx_tdata  (rio_rx_tdata),
        .rio_rx_tkeep  (rio_rx_tkeep),
        .rio_rx_tlast  (rio_rx_tlast),
        .rio_rx_tdest  (rio_rx_tdest),
        .rio_rx_tvalid (rio_rx_tvalid),
        .rio_rx_tready (rio_rx_tready_r20),
        .rio_tx_tdata  (rio_tx_tdata_r20),
        .rio_tx_tkeep  (rio_tx_tkeep_r20),
        .rio_tx_tlast  (rio_tx_tlast_r20),
        .rio_tx_tuser  (rio_tx_tuser_r20),
        .rio_tx_tid    (rio_tx_tid_r20),
        .rio_tx_tvalid (rio_tx_tvalid_r20),
        .rio_tx_tready (rio_tx_tready)
    );

    // Comparison
    // Outputs are sampled before the edge's updates, so each port is seen
    // settled once in every cycle of its own clock. Registers start from
    // different random values in the two releases where a run asks for
    // that, so the comparison starts at the first edge that sees rst_n low.
    logic armed = 1'b0;
    logic random_start;

    // A run from random register values starts the two releases with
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
            if (scan_out !== scan_out_r20)
                $fatal(1, "LOCKSTEP DIFFERENCE at %0t: scan_out is %h in release 2.1, %h in release 2.0", $time, scan_out, scan_out_r20);
            if (ahb_hreadyout !== ahb_hreadyout_r20)
                $fatal(1, "LOCKSTEP DIFFERENCE at %0t: ahb_hreadyout is %h in release 2.1, %h in release 2.0", $time, ahb_hreadyout, ahb_hreadyout_r20);
            if (ahb_hrdata !== ahb_hrdata_r20)
                $fatal(1, "LOCKSTEP DIFFERENCE at %0t: ahb_hrdata is %h in release 2.1, %h in release 2.0", $time, ahb_hrdata, ahb_hrdata_r20);
            if (ahb_hresp !== ahb_hresp_r20)
                $fatal(1, "LOCKSTEP DIFFERENCE at %0t: ahb_hresp is %h in release 2.1, %h in release 2.0", $time, ahb_hresp, ahb_hresp_r20);
            if (irq !== irq_r20)
                $fatal(1, "LOCKSTEP DIFFERENCE at %0t: irq is %h in release 2.1, %h in release 2.0", $time, irq, irq_r20);
            if (random_start ? eth_tx_tvalid && kept_lanes(eth_tx_tdata, eth_tx_tkeep) !== kept_lanes(eth_tx_tdata_r20, eth_tx_tkeep)
                             : eth_tx_tdata !== eth_tx_tdata_r20)
                $fatal(1, "LOCKSTEP DIFFERENCE at %0t: eth_tx_tdata is %h in release 2.1, %h in release 2.0", $time, eth_tx_tdata, eth_tx_tdata_r20);
            if (eth_tx_tkeep !== eth_tx_tkeep_r20 && (!random_start || eth_tx_tvalid))
                $fatal(1, "LOCKSTEP DIFFERENCE at %0t: eth_tx_tkeep is %h in release 2.1, %h in release 2.0", $time, eth_tx_tkeep, eth_tx_tkeep_r20);
            if (eth_tx_tlast !== eth_tx_tlast_r20 && (!random_start || eth_tx_tvalid))
                $fatal(1, "LOCKSTEP DIFFERENCE at %0t: eth_tx_tlast is %h in release 2.1, %h in release 2.0", $time, eth_tx_tlast, eth_tx_tlast_r20);
            if (eth_tx_tvalid !== eth_tx_tvalid_r20)
                $fatal(1, "LOCKSTEP DIFFERENCE at %0t: eth_tx_tvalid is %h in release 2.1, %h in release 2.0", $time, eth_tx_tvalid, eth_tx_tvalid_r20);
            if (eth_rx_tready !== eth_rx_tready_r20)
                $fatal(1, "LOCKSTEP DIFFERENCE at %0t: eth_rx_tready is %h in release 2.1, %h in release 2.0", $time, eth_rx_tready, eth_rx_tready_r20);
            if (rio_rx_tready !== rio_rx_tready_r20)
                $fatal(1, "LOCKSTEP DIFFERENCE at %0t: rio_rx_tready is %h in release 2.1, %h in release 2.0", $time, rio_rx_tready, rio_rx_tready_r20);
            if (random_start ? rio_tx_tvalid && kept_lanes(rio_tx_tdata, rio_tx_tkeep) !== kept_lanes(rio_tx_tdata_r20, rio_tx_tkeep)
                             : rio_tx_tdata !== rio_tx_tdata_r20)
                $fatal(1, "LOCKSTEP DIFFERENCE at %0t: rio_tx_tdata is %h in release 2.1, %h in release 2.0", $time, rio_tx_tdata, rio_tx_tdata_r20);
            if (rio_tx_tkeep !== rio_tx_tkeep_r20 && (!random_start || rio_tx_tvalid))
                $fatal(1, "LOCKSTEP DIFFERENCE at %0t: rio_tx_tkeep is %h in release 2.1, %h in release 2.0", $time, rio_tx_tkeep, rio_tx_tkeep_r20);
            if (rio_tx_tlast !== rio_tx_tlast_r20 && (!random_start || rio_tx_tvalid))
                $fatal(1, "LOCKSTEP DIFFERENCE at %0t: rio_tx_tlast is %h in release 2.1, %h in release 2.0", $time, rio_tx_tlast, rio_tx_tlast_r20);
            if (rio_tx_tuser !== rio_tx_tuser_r20 && (!random_start || rio_tx_tvalid))
                $fatal(1, "LOCKSTEP DIFFERENCE at %0t: rio_tx_tuser is %h in release 2.1, %h in release 2.0", $time, rio_tx_tuser, rio_tx_tuser_r20);
            if (rio_tx_tid !== rio_tx_tid_r20 && (!random_start || rio_tx_tvalid))
                $fatal(1, "LOCKSTEP DIFFERENCE at %0t: rio_tx_tid is %h in release 2.1, %h in release 2.0", $time, rio_tx_tid, rio_tx_tid_r20);
            if (rio_tx_tvalid !== rio_tx_tvalid_r20)
                $fatal(1, "LOCKSTEP DIFFERENCE at %0t: rio_tx_tvalid is %h in release 2.1, %h in release 2.0", $time, rio_tx_tvalid, rio_tx_tvalid_r20);
        end
    end

endmodule
