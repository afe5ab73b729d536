// ----------------------------------------------------------------------------
// jota_erb.sv  Ethernet-encapsulated RapidIO bridge port
// ----------------------------------------------------------------------------

module jota_erb #(
    parameter int N_TRACK = 16
) (
    // north: clocks, reset, test
    input  logic        core_clk,
    input  logic        fab_clk,
    input  logic        eth_rx_clk,
    input  logic        eth_tx_clk,
    input  logic        rio_clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [11:0] scan_in,
    output logic [11:0] scan_out,

    // north: AHB-Lite slave
    input  logic        ahb_hsel,
    input  logic [12:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hresp,
    output logic        irq,

    // west: Ethernet transmit
    output logic [31:0] eth_tx_tdata,
    output logic [3:0]  eth_tx_tkeep,
    output logic        eth_tx_tlast,
    output logic        eth_tx_tvalid,
    input  logic        eth_tx_tready,

    // west: Ethernet receive
    input  logic [31:0] eth_rx_tdata,
    input  logic [3:0]  eth_rx_tkeep,
    input  logic        eth_rx_tlast,
    input  logic        eth_rx_tuser,
    input  logic        eth_rx_tvalid,
    output logic        eth_rx_tready,

    // notch: RapidIO receive
    input  logic [31:0] rio_rx_tdata,
    input  logic [3:0]  rio_rx_tkeep,
    input  logic        rio_rx_tlast,
    input  logic [7:0]  rio_rx_tdest,
    input  logic        rio_rx_tvalid,
    output logic        rio_rx_tready,

    // notch: RapidIO transmit
    output logic [31:0] rio_tx_tdata,
    output logic [3:0]  rio_tx_tkeep,
    output logic        rio_tx_tlast,
    output logic        rio_tx_tuser,
    output logic [7:0]  rio_tx_tid,
    output logic        rio_tx_tvalid,
    input  logic        rio_tx_tready
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic core_rst_n;
    logic fab_rst_n;
    logic eth_rx_rst_n;
    logic eth_tx_rst_n;
    logic rio_rst_n;

    erb_rst_sync u_rst_core (
        .clock       (core_clk),
        .reset_in_n  (rst_n),
        .test_mode   (test_mode),
        .reset_out_n (core_rst_n)
    );

    erb_rst_sync u_rst_fab (
        .clock       (fab_clk),
        .reset_in_n  (rst_n),
        .test_mode   (test_mode),
        .reset_out_n (fab_rst_n)
    );

    erb_rst_sync u_rst_eth_rx (
        .clock       (eth_rx_clk),
        .reset_in_n  (rst_n),
        .test_mode   (test_mode),
        .reset_out_n (eth_rx_rst_n)
    );

    erb_rst_sync u_rst_eth_tx (
        .clock       (eth_tx_clk),
        .reset_in_n  (rst_n),
        .test_mode   (test_mode),
        .reset_out_n (eth_tx_rst_n)
    );

    erb_rst_sync u_rst_rio (
        .clock       (rio_clk),
        .reset_in_n  (rst_n),
        .test_mode   (test_mode),
        .reset_out_n (rio_rst_n)
    );

    // scan chains are stitched after placement
    assign scan_out = 12'd0;

    // ------------------------------------------------------------------------
    // Configuration, statistics, interrupts
    // ------------------------------------------------------------------------

    logic         cfg_tx_enable;
    logic         cfg_rx_enable;
    logic [15:0]  cfg_ethertype;
    logic [47:0]  cfg_src_mac;
    logic [7:0]   cfg_ack_threshold;
    logic [15:0]  cfg_ack_holdoff;
    logic [15:0]  cfg_prescale;
    logic [7:0]   cfg_timeout;
    logic [3:0]   cfg_try_limit;
    logic [3:0]   cfg_sync_retry;
    logic [255:0] cfg_tx_flow_enable;

    logic [17:0]  stat_event;
    logic [17:0]  encap_stat_event;
    logic [17:0]  retx_stat_event;
    logic [17:0]  txsend_stat_event;
    logic [17:0]  rxparse_stat_event;
    logic [15:0]  stat_skip_count;
    logic [6:0]   irq_event;
    logic [5:0]   encap_irq_event;
    logic [6:0]   retx_irq_event;
    logic [5:0]   rxparse_irq_event;

    assign stat_event = encap_stat_event | retx_stat_event | txsend_stat_event | rxparse_stat_event;
    assign irq_event = {retx_irq_event[6], encap_irq_event | retx_irq_event[5:0] | rxparse_irq_event};

    logic         tx_init_done;
    logic         rx_init_done;
    logic         table_write;
    logic [7:0]   table_flow;
    logic [63:0]  table_wdata;
    logic         tx_table_req;
    logic         tx_table_done;
    logic [63:0]  tx_table_rdata;
    logic         rx_table_req;
    logic         rx_table_done;
    logic [63:0]  rx_table_rdata;

    erb_regs u_regs (
        .fab_clock          (fab_clk),
        .fab_reset_n        (fab_rst_n),
        .core_clock         (core_clk),
        .core_reset_n       (core_rst_n),
        .scan_enable        (scan_en),
        .ahb_hsel           (ahb_hsel),
        .ahb_haddr          (ahb_haddr),
        .ahb_htrans         (ahb_htrans),
        .ahb_hwrite         (ahb_hwrite),
        .ahb_hsize          (ahb_hsize),
        .ahb_hwdata         (ahb_hwdata),
        .ahb_hready         (ahb_hready),
        .ahb_hreadyout      (ahb_hreadyout),
        .ahb_hrdata         (ahb_hrdata),
        .ahb_hresp          (ahb_hresp),
        .irq                (irq),
        .cfg_tx_enable      (cfg_tx_enable),
        .cfg_rx_enable      (cfg_rx_enable),
        .cfg_ethertype      (cfg_ethertype),
        .cfg_src_mac        (cfg_src_mac),
        .cfg_ack_threshold  (cfg_ack_threshold),
        .cfg_ack_holdoff    (cfg_ack_holdoff),
        .cfg_prescale       (cfg_prescale),
        .cfg_timeout        (cfg_timeout),
        .cfg_try_limit      (cfg_try_limit),
        .cfg_sync_retry     (cfg_sync_retry),
        .cfg_tx_flow_enable (cfg_tx_flow_enable),
        .stat_event         (stat_event),
        .stat_skip_count    (stat_skip_count),
        .irq_event          (irq_event),
        .tx_init_done       (tx_init_done),
        .rx_init_done       (rx_init_done),
        .table_write        (table_write),
        .table_flow         (table_flow),
        .table_wdata        (table_wdata),
        .tx_table_req       (tx_table_req),
        .tx_table_done      (tx_table_done),
        .tx_table_rdata     (tx_table_rdata),
        .rx_table_req       (rx_table_req),
        .rx_table_done      (rx_table_done),
        .rx_table_rdata     (rx_table_rdata)
    );

    // ------------------------------------------------------------------------
    // RapidIO receive port to the encapsulator
    // ------------------------------------------------------------------------

    logic        rio_rx_open;
    logic        rio_rx_skid_valid;
    logic        rio_rx_skid_ready;
    logic [44:0] rio_rx_skid_data;
    logic        rio_rx_fifo_valid;
    logic        rio_rx_fifo_ready;
    logic [44:0] rio_rx_fifo_data;
    logic        rio_rx_fifo_full;

    // the port opens once the transmit flow table is cleared
    erb_sync2 u_rio_rx_open_sync (
        .clock    (rio_clk),
        .reset_n  (rio_rst_n),
        .data_in  (tx_init_done),
        .data_out (rio_rx_open)
    );

    erb_axis_skid #(.WIDTH(45)) u_rio_rx_skid (
        .clock     (rio_clk),
        .reset_n   (rio_rst_n),
        .enable    (rio_rx_open),
        .in_valid  (rio_rx_tvalid),
        .in_ready  (rio_rx_tready),
        .in_data   ({rio_rx_tlast, rio_rx_tdest, rio_rx_tkeep, rio_rx_tdata}),
        .out_valid (rio_rx_skid_valid),
        .out_ready (rio_rx_skid_ready),
        .out_data  (rio_rx_skid_data)
    );

    erb_afifo #(.WIDTH(45), .DEPTH(16), .HOLD(1'b0)) u_rio_rx_fifo (
        .scan_enable      (scan_en),
        .write_clock      (rio_clk),
        .write_reset_n    (rio_rst_n),
        .write_valid      (rio_rx_skid_valid),
        .write_ready      (rio_rx_skid_ready),
        .write_data       (rio_rx_skid_data),
        .write_hold       (1'b0),
        .write_close      (1'b0),
        .write_close_last (1'b0),
        .write_close_user (1'b0),
        .read_clock       (core_clk),
        .read_reset_n     (core_rst_n),
        .read_valid       (rio_rx_fifo_valid),
        .read_ready       (rio_rx_fifo_ready),
        .read_data        (rio_rx_fifo_data),
        .read_full        (rio_rx_fifo_full)
    );

    // ------------------------------------------------------------------------
    // Transmit side
    // ------------------------------------------------------------------------

    logic        txflow_p0_req;
    logic        txflow_p0_write;
    logic [7:0]  txflow_p0_flow;
    logic [63:0] txflow_p0_wdata;
    logic [63:0] txflow_p0_wmask;
    logic        txflow_p0_grant;
    logic        txflow_p0_rvalid;
    logic [63:0] txflow_p0_rdata;
    logic        txflow_p0_lock;
    logic [7:0]  txflow_p0_lock_flow;
    logic        txflow_p1_req;
    logic        txflow_p1_write;
    logic [7:0]  txflow_p1_flow;
    logic [63:0] txflow_p1_wdata;
    logic [63:0] txflow_p1_wmask;
    logic        txflow_p1_grant;
    logic        txflow_p1_rvalid;
    logic [63:0] txflow_p1_rdata;
    logic        txflow_p1_lock;
    logic [7:0]  txflow_p1_lock_flow;
    logic [7:0]  tx_busy_query_flow;
    logic        tx_busy_query_hit;

    logic        window_write_enable;
    logic [10:0] window_write_address;
    logic [31:0] window_write_data;
    logic [3:0]  window_write_mask;
    logic        window_read_enable;
    logic [10:0] window_read_address;
    logic [31:0] window_read_data;

    logic        space_ready;
    logic [10:0] space_start;
    logic        commit_valid;
    logic        commit_ready;
    logic [7:0]  commit_flow;
    logic [15:0] commit_seq;
    logic [6:0]  commit_words;
    logic [1:0]  commit_tail;

    logic        tick;
    logic        rx_ctl_valid;
    logic [2:0]  rx_ctl_type;
    logic [7:0]  rx_ctl_flow;
    logic [15:0] rx_ctl_seq;

    logic        frame_valid;
    logic        frame_ready;
    logic [4:0]  frame_index;
    logic [10:0] frame_start;
    logic [6:0]  frame_words;
    logic [1:0]  frame_tail;
    logic        frame_replay;
    logic        frame_done;
    logic [4:0]  frame_done_index;

    logic        sync_valid;
    logic        sync_ready;
    logic [2:0]  sync_type;
    logic [7:0]  sync_flow;
    logic [15:0] sync_seq;

    logic        mac_req;
    logic [7:0]  mac_flow;
    logic        mac_grant;
    logic        mac_rvalid;
    logic [47:0] mac_rdata;

    logic        ctl_valid;
    logic        ctl_ready;
    logic [2:0]  ctl_type;
    logic [7:0]  ctl_flow;
    logic [15:0] ctl_seq;

    logic        eth_tx_push_valid;
    logic        eth_tx_push_ready;
    logic [31:0] eth_tx_push_data;
    logic [3:0]  eth_tx_push_keep;
    logic        eth_tx_push_last;

    erb_encap u_encap (
        .core_clk             (core_clk),
        .core_rst_n           (core_rst_n),
        .scan_enable          (scan_en),
        .rio_valid            (rio_rx_fifo_valid),
        .rio_ready            (rio_rx_fifo_ready),
        .rio_data             (rio_rx_fifo_data[31:0]),
        .rio_keep             (rio_rx_fifo_data[35:32]),
        .rio_last             (rio_rx_fifo_data[44]),
        .rio_dest             (rio_rx_fifo_data[43:36]),
        .cfg_tx_enable        (cfg_tx_enable),
        .cfg_tx_flow_enable   (cfg_tx_flow_enable),
        .cfg_src_mac          (cfg_src_mac),
        .cfg_ethertype        (cfg_ethertype),
        .table_req            (txflow_p0_req),
        .table_write          (txflow_p0_write),
        .table_flow           (txflow_p0_flow),
        .table_wdata          (txflow_p0_wdata),
        .table_wmask          (txflow_p0_wmask),
        .table_grant          (txflow_p0_grant),
        .table_rvalid         (txflow_p0_rvalid),
        .table_rdata          (txflow_p0_rdata),
        .table_lock           (txflow_p0_lock),
        .table_lock_flow      (txflow_p0_lock_flow),
        .window_write_enable  (window_write_enable),
        .window_write_address (window_write_address),
        .window_write_data    (window_write_data),
        .window_write_mask    (window_write_mask),
        .space_ready          (space_ready),
        .space_start          (space_start),
        .commit_valid         (commit_valid),
        .commit_ready         (commit_ready),
        .commit_flow          (commit_flow),
        .commit_seq           (commit_seq),
        .commit_words         (commit_words),
        .commit_tail          (commit_tail),
        .stat_event           (encap_stat_event),
        .irq_event            (encap_irq_event)
    );

    erb_retx #(.N_TRACK(N_TRACK)) u_retx (
        .core_clk           (core_clk),
        .core_rst_n         (core_rst_n),
        .scan_enable        (scan_en),
        .cfg_tx_flow_enable (cfg_tx_flow_enable),
        .cfg_prescale       (cfg_prescale),
        .cfg_timeout        (cfg_timeout),
        .cfg_try_limit      (cfg_try_limit),
        .cfg_sync_retry     (cfg_sync_retry),
        .tick               (tick),
        .space_ready        (space_ready),
        .space_start        (space_start),
        .commit_valid       (commit_valid),
        .commit_ready       (commit_ready),
        .commit_flow        (commit_flow),
        .commit_seq         (commit_seq),
        .commit_words       (commit_words),
        .commit_tail        (commit_tail),
        .rx_ctl_valid       (rx_ctl_valid),
        .rx_ctl_type        (rx_ctl_type),
        .rx_ctl_flow        (rx_ctl_flow),
        .rx_ctl_seq         (rx_ctl_seq),
        .frame_valid        (frame_valid),
        .frame_ready        (frame_ready),
        .frame_index        (frame_index),
        .frame_start        (frame_start),
        .frame_words        (frame_words),
        .frame_tail         (frame_tail),
        .frame_replay       (frame_replay),
        .frame_done         (frame_done),
        .frame_done_index   (frame_done_index),
        .sync_valid         (sync_valid),
        .sync_ready         (sync_ready),
        .sync_type          (sync_type),
        .sync_flow          (sync_flow),
        .sync_seq           (sync_seq),
        .mac_req            (mac_req),
        .mac_flow           (mac_flow),
        .mac_grant          (mac_grant),
        .mac_rvalid         (mac_rvalid),
        .mac_rdata          (mac_rdata),
        .table_req          (txflow_p1_req),
        .table_write        (txflow_p1_write),
        .table_flow         (txflow_p1_flow),
        .table_wdata        (txflow_p1_wdata),
        .table_wmask        (txflow_p1_wmask),
        .table_grant        (txflow_p1_grant),
        .table_rvalid       (txflow_p1_rvalid),
        .table_rdata        (txflow_p1_rdata),
        .table_lock         (txflow_p1_lock),
        .table_lock_flow    (txflow_p1_lock_flow),
        .busy_query_flow    (tx_busy_query_flow),
        .busy_query_hit     (tx_busy_query_hit),
        .stat_event         (retx_stat_event),
        .irq_event          (retx_irq_event)
    );

    erb_txsend u_txsend (
        .core_clk            (core_clk),
        .core_rst_n          (core_rst_n),
        .scan_enable         (scan_en),
        .cfg_src_mac         (cfg_src_mac),
        .cfg_ethertype       (cfg_ethertype),
        .ctl_valid           (ctl_valid),
        .ctl_ready           (ctl_ready),
        .ctl_type            (ctl_type),
        .ctl_flow            (ctl_flow),
        .ctl_seq             (ctl_seq),
        .sync_valid          (sync_valid),
        .sync_ready          (sync_ready),
        .sync_type           (sync_type),
        .sync_flow           (sync_flow),
        .sync_seq            (sync_seq),
        .frame_valid         (frame_valid),
        .frame_ready         (frame_ready),
        .frame_index         (frame_index),
        .frame_start         (frame_start),
        .frame_words         (frame_words),
        .frame_tail          (frame_tail),
        .frame_replay        (frame_replay),
        .frame_done          (frame_done),
        .frame_done_index    (frame_done_index),
        .mac_req             (mac_req),
        .mac_flow            (mac_flow),
        .mac_grant           (mac_grant),
        .mac_rvalid          (mac_rvalid),
        .mac_rdata           (mac_rdata),
        .window_read_enable  (window_read_enable),
        .window_read_address (window_read_address),
        .window_read_data    (window_read_data),
        .out_valid           (eth_tx_push_valid),
        .out_ready           (eth_tx_push_ready),
        .out_data            (eth_tx_push_data),
        .out_keep            (eth_tx_push_keep),
        .out_last            (eth_tx_push_last),
        .stat_event          (txsend_stat_event)
    );

    erb_ringram u_window (
        .clock         (core_clk),
        .reset_n       (core_rst_n),
        .write_enable  (window_write_enable),
        .write_address (window_write_address),
        .write_data    (window_write_data),
        .write_mask    (window_write_mask),
        .read_enable   (window_read_enable),
        .read_address  (window_read_address),
        .read_data     (window_read_data)
    );

    erb_flowtab #(
        .SOFTWARE_MASK (64'h0000_FFFF_FFFF_FFFF),
        .ENABLE_MASK   (64'h0000_0000_0000_0000)
    ) u_txflow (
        .clock           (core_clk),
        .reset_n         (core_rst_n),
        .scan_enable     (scan_en),
        .init_done       (tx_init_done),
        .p0_req          (txflow_p0_req),
        .p0_write        (txflow_p0_write),
        .p0_flow         (txflow_p0_flow),
        .p0_wdata        (txflow_p0_wdata),
        .p0_wmask        (txflow_p0_wmask),
        .p0_grant        (txflow_p0_grant),
        .p0_rvalid       (txflow_p0_rvalid),
        .p0_rdata        (txflow_p0_rdata),
        .p0_lock         (txflow_p0_lock),
        .p0_lock_flow    (txflow_p0_lock_flow),
        .p1_req          (txflow_p1_req),
        .p1_write        (txflow_p1_write),
        .p1_flow         (txflow_p1_flow),
        .p1_wdata        (txflow_p1_wdata),
        .p1_wmask        (txflow_p1_wmask),
        .p1_grant        (txflow_p1_grant),
        .p1_rvalid       (txflow_p1_rvalid),
        .p1_rdata        (txflow_p1_rdata),
        .p1_lock         (txflow_p1_lock),
        .p1_lock_flow    (txflow_p1_lock_flow),
        .reg_req         (tx_table_req),
        .reg_write       (table_write),
        .reg_flow        (table_flow),
        .reg_wdata       (table_wdata),
        .reg_done        (tx_table_done),
        .reg_rdata       (tx_table_rdata),
        .flow_enable     (cfg_tx_flow_enable),
        .busy_query_flow (tx_busy_query_flow),
        .busy_query_hit  (tx_busy_query_hit)
    );

    // ------------------------------------------------------------------------
    // Ethernet transmit port
    // ------------------------------------------------------------------------

    logic        eth_tx_fifo_valid;
    logic        eth_tx_fifo_ready;
    logic [36:0] eth_tx_fifo_data;
    logic        eth_tx_fifo_full;

    erb_afifo #(.WIDTH(37), .DEPTH(16), .HOLD(1'b0)) u_eth_tx_fifo (
        .scan_enable      (scan_en),
        .write_clock      (core_clk),
        .write_reset_n    (core_rst_n),
        .write_valid      (eth_tx_push_valid),
        .write_ready      (eth_tx_push_ready),
        .write_data       ({eth_tx_push_last, eth_tx_push_keep, eth_tx_push_data}),
        .write_hold       (1'b0),
        .write_close      (1'b0),
        .write_close_last (1'b0),
        .write_close_user (1'b0),
        .read_clock       (eth_tx_clk),
        .read_reset_n     (eth_tx_rst_n),
        .read_valid       (eth_tx_fifo_valid),
        .read_ready       (eth_tx_fifo_ready),
        .read_data        (eth_tx_fifo_data),
        .read_full        (eth_tx_fifo_full)
    );

    erb_axis_out #(.WIDTH(37)) u_eth_tx_out (
        .clock     (eth_tx_clk),
        .reset_n   (eth_tx_rst_n),
        .in_valid  (eth_tx_fifo_valid),
        .in_ready  (eth_tx_fifo_ready),
        .in_data   (eth_tx_fifo_data),
        .out_valid (eth_tx_tvalid),
        .out_ready (eth_tx_tready),
        .out_data  ({eth_tx_tlast, eth_tx_tkeep, eth_tx_tdata})
    );

    // ------------------------------------------------------------------------
    // Ethernet receive port to the parser
    // ------------------------------------------------------------------------

    logic        eth_rx_open;
    logic        eth_rx_skid_valid;
    logic        eth_rx_skid_ready;
    logic [37:0] eth_rx_skid_data;
    logic        eth_rx_fifo_valid;
    logic        eth_rx_fifo_ready;
    logic [37:0] eth_rx_fifo_data;
    logic        eth_rx_fifo_full;

    // the port opens once the receive flow table is cleared
    erb_sync2 u_eth_rx_open_sync (
        .clock    (eth_rx_clk),
        .reset_n  (eth_rx_rst_n),
        .data_in  (rx_init_done),
        .data_out (eth_rx_open)
    );

    erb_axis_skid #(.WIDTH(38)) u_eth_rx_skid (
        .clock     (eth_rx_clk),
        .reset_n   (eth_rx_rst_n),
        .enable    (eth_rx_open),
        .in_valid  (eth_rx_tvalid),
        .in_ready  (eth_rx_tready),
        .in_data   ({eth_rx_tlast, eth_rx_tuser, eth_rx_tkeep, eth_rx_tdata}),
        .out_valid (eth_rx_skid_valid),
        .out_ready (eth_rx_skid_ready),
        .out_data  (eth_rx_skid_data)
    );

    erb_afifo #(.WIDTH(38), .DEPTH(16), .HOLD(1'b0)) u_eth_rx_fifo (
        .scan_enable      (scan_en),
        .write_clock      (eth_rx_clk),
        .write_reset_n    (eth_rx_rst_n),
        .write_valid      (eth_rx_skid_valid),
        .write_ready      (eth_rx_skid_ready),
        .write_data       (eth_rx_skid_data),
        .write_hold       (1'b0),
        .write_close      (1'b0),
        .write_close_last (1'b0),
        .write_close_user (1'b0),
        .read_clock       (core_clk),
        .read_reset_n     (core_rst_n),
        .read_valid       (eth_rx_fifo_valid),
        .read_ready       (eth_rx_fifo_ready),
        .read_data        (eth_rx_fifo_data),
        .read_full        (eth_rx_fifo_full)
    );

    // ------------------------------------------------------------------------
    // Receive side
    // ------------------------------------------------------------------------

    logic        rxflow_p0_req;
    logic        rxflow_p0_write;
    logic [7:0]  rxflow_p0_flow;
    logic [17:0] rxflow_p0_wdata;
    logic [17:0] rxflow_p0_wmask;
    logic        rxflow_p0_grant;
    logic        rxflow_p0_rvalid;
    logic [63:0] rxflow_p0_rdata;
    logic        rxflow_p0_lock;
    logic [7:0]  rxflow_p0_lock_flow;
    logic        rxflow_p1_req;
    logic [7:0]  rxflow_p1_flow;
    logic        rxflow_p1_grant;
    logic        rxflow_p1_rvalid;
    logic [63:0] rxflow_p1_rdata;
    logic [7:0]  rx_busy_query_flow;
    logic        rx_busy_query_hit;

    logic [7:0]  frame_flow;
    logic [15:0] frame_sequence;
    logic [8:0]  frame_length;
    logic        query_held;
    logic        query_pending;
    logic        slot_available;
    logic        slot_open;
    logic        slot_write_valid;
    logic [31:0] slot_write_data;
    logic        slot_close;
    logic        slot_close_good;
    logic        write_idle;
    logic        cut_claim;
    logic        cut_valid;
    logic        cut_ready;
    logic [45:0] cut_data;
    logic        cut_close;
    logic        cut_close_user;
    logic        cut_done;
    logic        update_valid;
    logic [15:0] update_expected;
    logic        update_free_all;
    logic        update_moved;
    logic        engine_read_request;
    logic        engine_write_request;
    logic [7:0]  engine_flow;
    logic [15:0] engine_write_expected;
    logic        engine_read_grant;
    logic        engine_read_done;
    logic [15:0] engine_read_expected;
    logic        engine_write_grant;

    logic        ack_request_valid;
    logic [2:0]  ack_request_kind;
    logic [7:0]  ack_request_flow;
    logic [15:0] ack_request_sequence;

    logic        reorder_ring_write_enable;
    logic [10:0] reorder_ring_write_address;
    logic [31:0] reorder_ring_write_data;
    logic [3:0]  reorder_ring_write_mask;
    logic        reorder_ring_read_enable;
    logic [10:0] reorder_ring_read_address;
    logic [31:0] reorder_ring_read_data;

    logic        rio_tx_push_valid;
    logic        rio_tx_push_ready;
    logic [45:0] rio_tx_push_data;
    logic        rio_tx_push_hold;
    logic        rio_tx_push_close;
    logic        rio_tx_push_close_last;
    logic        rio_tx_push_close_user;

    erb_rxparse u_rxparse (
        .core_clk              (core_clk),
        .core_rst_n            (core_rst_n),
        .scan_enable           (scan_en),
        .cfg_rx_enable         (cfg_rx_enable),
        .cfg_ethertype         (cfg_ethertype),
        .cfg_src_mac           (cfg_src_mac),
        .eth_rx_valid          (eth_rx_fifo_valid),
        .eth_rx_ready          (eth_rx_fifo_ready),
        .eth_rx_data           (eth_rx_fifo_data[31:0]),
        .eth_rx_last           (eth_rx_fifo_data[37]),
        .eth_rx_user           (eth_rx_fifo_data[36]),
        .eth_rx_keep           (eth_rx_fifo_data[35:32]),
        .eth_rx_fifo_full      (eth_rx_fifo_full),
        .table_req             (rxflow_p0_req),
        .table_write           (rxflow_p0_write),
        .table_flow            (rxflow_p0_flow),
        .table_wdata           (rxflow_p0_wdata),
        .table_wmask           (rxflow_p0_wmask),
        .table_grant           (rxflow_p0_grant),
        .table_rvalid          (rxflow_p0_rvalid),
        .table_rdata           (rxflow_p0_rdata[17:0]),
        .table_rdata_enable    (rxflow_p0_rdata[48]),
        .table_lock            (rxflow_p0_lock),
        .table_lock_flow       (rxflow_p0_lock_flow),
        .frame_flow            (frame_flow),
        .frame_sequence        (frame_sequence),
        .frame_length          (frame_length),
        .query_held            (query_held),
        .query_pending         (query_pending),
        .slot_available        (slot_available),
        .slot_open             (slot_open),
        .slot_write_valid      (slot_write_valid),
        .slot_write_data       (slot_write_data),
        .slot_close            (slot_close),
        .slot_close_good       (slot_close_good),
        .write_idle            (write_idle),
        .cut_claim             (cut_claim),
        .cut_valid             (cut_valid),
        .cut_ready             (cut_ready),
        .cut_data              (cut_data),
        .cut_close             (cut_close),
        .cut_close_user        (cut_close_user),
        .cut_done              (cut_done),
        .update_valid          (update_valid),
        .update_expected       (update_expected),
        .update_free_all       (update_free_all),
        .update_moved          (update_moved),
        .engine_read_request   (engine_read_request),
        .engine_write_request  (engine_write_request),
        .engine_flow           (engine_flow),
        .engine_write_expected (engine_write_expected),
        .engine_read_grant     (engine_read_grant),
        .engine_read_done      (engine_read_done),
        .engine_read_expected  (engine_read_expected),
        .engine_write_grant    (engine_write_grant),
        .rx_ctl_valid          (rx_ctl_valid),
        .rx_ctl_type           (rx_ctl_type),
        .rx_ctl_flow           (rx_ctl_flow),
        .rx_ctl_seq            (rx_ctl_seq),
        .ack_request_valid     (ack_request_valid),
        .ack_request_kind      (ack_request_kind),
        .ack_request_flow      (ack_request_flow),
        .ack_request_sequence  (ack_request_sequence),
        .stat_event            (rxparse_stat_event),
        .stat_skip_count       (stat_skip_count),
        .irq_event             (rxparse_irq_event)
    );

    erb_ackq u_ackq (
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_n),
        .scan_enable       (scan_en),
        .cfg_ack_threshold (cfg_ack_threshold),
        .cfg_ack_holdoff   (cfg_ack_holdoff),
        .tick              (tick),
        .request_valid     (ack_request_valid),
        .request_kind      (ack_request_kind),
        .request_flow      (ack_request_flow),
        .request_sequence  (ack_request_sequence),
        .table_req         (rxflow_p1_req),
        .table_flow        (rxflow_p1_flow),
        .table_grant       (rxflow_p1_grant),
        .table_rvalid      (rxflow_p1_rvalid),
        .table_rdata       (rxflow_p1_rdata[17:0]),
        .ctl_valid         (ctl_valid),
        .ctl_ready         (ctl_ready),
        .ctl_type          (ctl_type),
        .ctl_flow          (ctl_flow),
        .ctl_seq           (ctl_seq)
    );

    erb_reorder #(.N_TRACK(N_TRACK)) u_reorder (
        .core_clk              (core_clk),
        .core_rst_n            (core_rst_n),
        .scan_enable           (scan_en),
        .frame_flow            (frame_flow),
        .frame_sequence        (frame_sequence),
        .frame_length          (frame_length),
        .query_held            (query_held),
        .query_pending         (query_pending),
        .slot_available        (slot_available),
        .slot_open             (slot_open),
        .slot_write_valid      (slot_write_valid),
        .slot_write_data       (slot_write_data),
        .slot_close            (slot_close),
        .slot_close_good       (slot_close_good),
        .write_idle            (write_idle),
        .cut_claim             (cut_claim),
        .cut_valid             (cut_valid),
        .cut_ready             (cut_ready),
        .cut_data              (cut_data),
        .cut_close             (cut_close),
        .cut_close_user        (cut_close_user),
        .cut_done              (cut_done),
        .update_valid          (update_valid),
        .update_expected       (update_expected),
        .update_free_all       (update_free_all),
        .update_moved          (update_moved),
        .engine_read_request   (engine_read_request),
        .engine_write_request  (engine_write_request),
        .engine_flow           (engine_flow),
        .engine_write_expected (engine_write_expected),
        .engine_read_grant     (engine_read_grant),
        .engine_read_done      (engine_read_done),
        .engine_read_expected  (engine_read_expected),
        .engine_write_grant    (engine_write_grant),
        .rio_write_valid       (rio_tx_push_valid),
        .rio_write_ready       (rio_tx_push_ready),
        .rio_write_data        (rio_tx_push_data),
        .rio_write_hold        (rio_tx_push_hold),
        .rio_write_close       (rio_tx_push_close),
        .rio_write_close_last  (rio_tx_push_close_last),
        .rio_write_close_user  (rio_tx_push_close_user),
        .ring_write_enable     (reorder_ring_write_enable),
        .ring_write_address    (reorder_ring_write_address),
        .ring_write_data       (reorder_ring_write_data),
        .ring_write_mask       (reorder_ring_write_mask),
        .ring_read_enable      (reorder_ring_read_enable),
        .ring_read_address     (reorder_ring_read_address),
        .ring_read_data        (reorder_ring_read_data),
        .busy_query_flow       (rx_busy_query_flow),
        .busy_query_hit        (rx_busy_query_hit)
    );

    erb_ringram u_reorder_ram (
        .clock         (core_clk),
        .reset_n       (core_rst_n),
        .write_enable  (reorder_ring_write_enable),
        .write_address (reorder_ring_write_address),
        .write_data    (reorder_ring_write_data),
        .write_mask    (reorder_ring_write_mask),
        .read_enable   (reorder_ring_read_enable),
        .read_address  (reorder_ring_read_address),
        .read_data     (reorder_ring_read_data)
    );

    // the parser writes bits 16:0 and reads ENABLE, the scheduler only reads
    erb_flowtab #(
        .SOFTWARE_MASK (64'hFFFF_0000_0000_0000),
        .ENABLE_MASK   (64'h0001_0000_0000_0000)
    ) u_rxflow (
        .clock           (core_clk),
        .reset_n         (core_rst_n),
        .scan_enable     (scan_en),
        .init_done       (rx_init_done),
        .p0_req          (rxflow_p0_req),
        .p0_write        (rxflow_p0_write),
        .p0_flow         (rxflow_p0_flow),
        .p0_wdata        ({46'd0, rxflow_p0_wdata}),
        .p0_wmask        ({46'd0, rxflow_p0_wmask}),
        .p0_grant        (rxflow_p0_grant),
        .p0_rvalid       (rxflow_p0_rvalid),
        .p0_rdata        (rxflow_p0_rdata),
        .p0_lock         (rxflow_p0_lock),
        .p0_lock_flow    (rxflow_p0_lock_flow),
        .p1_req          (rxflow_p1_req),
        .p1_write        (1'b0),
        .p1_flow         (rxflow_p1_flow),
        .p1_wdata        (64'd0),
        .p1_wmask        (64'd0),
        .p1_grant        (rxflow_p1_grant),
        .p1_rvalid       (rxflow_p1_rvalid),
        .p1_rdata        (rxflow_p1_rdata),
        .p1_lock         (1'b0),
        .p1_lock_flow    (8'd0),
        .reg_req         (rx_table_req),
        .reg_write       (table_write),
        .reg_flow        (table_flow),
        .reg_wdata       (table_wdata),
        .reg_done        (rx_table_done),
        .reg_rdata       (rx_table_rdata),
        .flow_enable     (256'd0),
        .busy_query_flow (rx_busy_query_flow),
        .busy_query_hit  (rx_busy_query_hit)
    );

    // ------------------------------------------------------------------------
    // RapidIO transmit port
    // ------------------------------------------------------------------------

    logic        rio_tx_fifo_valid;
    logic        rio_tx_fifo_ready;
    logic [45:0] rio_tx_fifo_data;
    logic        rio_tx_fifo_full;

    erb_afifo #(.WIDTH(46), .DEPTH(16), .HOLD(1'b1)) u_rio_tx_fifo (
        .scan_enable      (scan_en),
        .write_clock      (core_clk),
        .write_reset_n    (core_rst_n),
        .write_valid      (rio_tx_push_valid),
        .write_ready      (rio_tx_push_ready),
        .write_data       (rio_tx_push_data),
        .write_hold       (rio_tx_push_hold),
        .write_close      (rio_tx_push_close),
        .write_close_last (rio_tx_push_close_last),
        .write_close_user (rio_tx_push_close_user),
        .read_clock       (rio_clk),
        .read_reset_n     (rio_rst_n),
        .read_valid       (rio_tx_fifo_valid),
        .read_ready       (rio_tx_fifo_ready),
        .read_data        (rio_tx_fifo_data),
        .read_full        (rio_tx_fifo_full)
    );

    erb_axis_out #(.WIDTH(46)) u_rio_tx_out (
        .clock     (rio_clk),
        .reset_n   (rio_rst_n),
        .in_valid  (rio_tx_fifo_valid),
        .in_ready  (rio_tx_fifo_ready),
        .in_data   (rio_tx_fifo_data),
        .out_valid (rio_tx_tvalid),
        .out_ready (rio_tx_tready),
        .out_data  ({rio_tx_tlast, rio_tx_tuser, rio_tx_tid, rio_tx_tkeep, rio_tx_tdata})
    );

endmodule
