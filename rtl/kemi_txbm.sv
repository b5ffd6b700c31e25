// Transmit buffer manager for one line group of CHANNELS channels.
module kemi_txbm #(
  parameter int CHANNELS = 384
) (
  // CORE CLOCK AND RESET
  input  logic         clk_core,
  input  logic         rst_core_n,

  // FABRIC CLOCK AND RESET
  input  logic         clk_fabric,
  input  logic         rst_fabric_n,

  // FRAMER SLOT INTERFACE
  input  logic         slot_req_valid,
  input  logic [8:0]   slot_req_channel,
  output logic         slot_rsp_valid,
  output logic [63:0]  slot_rsp_data,
  output logic         slot_rsp_sop,
  output logic         slot_rsp_eop,
  output logic [2:0]   slot_rsp_bytes,
  output logic         slot_rsp_abort,

  // QUEUE MANAGER DOORBELL STREAM
  input  logic         qm_db_valid,
  input  logic [63:0]  qm_db_data,
  output logic         qm_db_ready,

  // QUEUE MANAGER COMPLETION STREAM
  output logic         qm_cpl_valid,
  output logic [63:0]  qm_cpl_data,
  input  logic         qm_cpl_ready,

  // AXI4 READ ADDRESS CHANNEL
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,

  // AXI4 READ DATA CHANNEL
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // SCAN
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic fabric_rst_n;

  txbm_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  txbm_reset_sync u_fabric_reset (
    .clk       (clk_fabric),
    .rst_n_in  (rst_fabric_n),
    .test_mode (test_mode),
    .rst_n_out (fabric_rst_n)
  );

  // AXI BRIDGE
  logic         req_valid;
  logic         req_ready;
  logic [35:0]  req_addr;
  logic [2:0]   req_beats_m1;
  logic         beat_valid;
  logic         beat_ready;
  logic [127:0] beat_data;
  logic         beat_error;
  logic         fabric_down;

  txbm_axi_bridge u_bridge (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .clk_fabric   (clk_fabric),
    .fabric_rst_n (fabric_rst_n),
    .scan_en      (scan_en),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_addr     (req_addr),
    .req_beats_m1 (req_beats_m1),
    .beat_valid   (beat_valid),
    .beat_ready   (beat_ready),
    .beat_data    (beat_data),
    .beat_error   (beat_error),
    .fabric_down  (fabric_down),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast)
  );

  // HOST INTERFACE
  logic            cmd_valid;
  logic            cmd_ready;
  logic            cmd_setup;
  logic            cmd_stop;
  logic            stop_valid;
  logic [8:0]      stop_channel;
  logic [6:0]      deep_limit;
  logic [7:0]      deep_pages;
  logic [8:0]      cmd_channel;
  logic [2:0]      cmd_class;
  logic [35:0]     cmd_pointer;
  logic            cmd_start;
  logic            eng_cpl_valid;
  logic            eng_cpl_ready;
  logic [63:0]     eng_cpl_data;
  logic [7:0][5:0] class_depth;
  logic [7:0][1:0] class_chunk;
  logic [7:0][1:0] class_trigger;
  logic            abort_set_a;
  logic [8:0]      abort_channel_a;
  logic            abort_set_b;
  logic [8:0]      abort_channel_b;
  logic            event_rule_error;
  logic            event_free_empty;
  logic            event_read_error;
  logic [7:0]      pages_in_use;

  txbm_host_if #(
    .CHANNELS (CHANNELS)
  ) u_host (
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .qm_db_valid      (qm_db_valid),
    .qm_db_data       (qm_db_data),
    .qm_db_ready      (qm_db_ready),
    .qm_cpl_valid     (qm_cpl_valid),
    .qm_cpl_data      (qm_cpl_data),
    .qm_cpl_ready     (qm_cpl_ready),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_setup        (cmd_setup),
    .cmd_stop         (cmd_stop),
    .cmd_channel      (cmd_channel),
    .cmd_class        (cmd_class),
    .cmd_pointer      (cmd_pointer),
    .cmd_start        (cmd_start),
    .stop_valid       (stop_valid),
    .stop_channel     (stop_channel),
    .eng_cpl_valid    (eng_cpl_valid),
    .eng_cpl_ready    (eng_cpl_ready),
    .eng_cpl_data     (eng_cpl_data),
    .class_depth      (class_depth),
    .class_chunk      (class_chunk),
    .class_trigger    (class_trigger),
    .deep_limit       (deep_limit),
    .deep_pages       (deep_pages),
    .abort_set_a      (abort_set_a),
    .abort_channel_a  (abort_channel_a),
    .abort_set_b      (abort_set_b),
    .abort_channel_b  (abort_channel_b),
    .event_rule_error (event_rule_error),
    .event_free_empty (event_free_empty),
    .event_read_error (event_read_error),
    .pages_in_use     (pages_in_use)
  );

  // CONTEXT PIPELINE
  logic              engine_request_valid;
  logic [8:0]        engine_request_channel;
  logic              engine_request_ready;
  logic              refill_request_valid;
  logic [8:0]        refill_request_channel;
  logic              refill_request_ready;
  logic [15:0]       urgent_groups;
  logic              engine_urgent;
  logic              s1_valid;
  logic              s1_refill;
  logic [8:0]        s1_channel;
  logic              s2_valid;
  logic              s2_refill;
  logic [8:0]        s2_channel;
  logic [63:0]       s2_word;
  logic              s3_valid;
  logic              s3_refill;
  logic [8:0]        s3_channel;
  logic [63:0]       s3_word;
  logic              s4_valid;
  logic              s4_refill;
  logic [8:0]        s4_channel;
  logic              engine_context_write;
  logic [63:0]       engine_context_word;
  logic              refill_context_write;
  logic [63:0]       refill_context_word;
  logic [6:0]        engine_page;
  logic [6:0]        page_address;
  logic [1:0]        store_enable;
  logic [1:0]        store_write;
  logic [1:0][7:0]   store_address;
  logic [1:0][63:0]  store_write_data;
  logic [1:0][63:0]  store_read_data;

  txbm_context u_context (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .engine_valid     (engine_request_valid),
    .engine_channel   (engine_request_channel),
    .engine_ready     (engine_request_ready),
    .refill_valid     (refill_request_valid),
    .refill_channel   (refill_request_channel),
    .refill_ready     (refill_request_ready),
    .urgent_groups    (urgent_groups),
    .engine_urgent    (engine_urgent),
    .s1_valid         (s1_valid),
    .s1_refill        (s1_refill),
    .s1_channel       (s1_channel),
    .s2_valid         (s2_valid),
    .s2_refill        (s2_refill),
    .s2_channel       (s2_channel),
    .s2_word          (s2_word),
    .s3_valid         (s3_valid),
    .s3_refill        (s3_refill),
    .s3_channel       (s3_channel),
    .s3_word          (s3_word),
    .s4_valid         (s4_valid),
    .s4_refill        (s4_refill),
    .s4_channel       (s4_channel),
    .engine_write     (engine_context_write),
    .engine_word      (engine_context_word),
    .refill_write     (refill_context_write),
    .refill_word      (refill_context_word),
    .engine_page      (engine_page),
    .page_address     (page_address),
    .store_enable     (store_enable),
    .store_write      (store_write),
    .store_address    (store_address),
    .store_write_data (store_write_data),
    .store_read_data  (store_read_data)
  );

  txbm_sram_256x64 u_ctx0 (
    .clk        (clk_core),
    .enable     (store_enable[0]),
    .write      (store_write[0]),
    .address    (store_address[0]),
    .write_data (store_write_data[0]),
    .read_data  (store_read_data[0])
  );

  txbm_sram_256x64 u_ctx1 (
    .clk        (clk_core),
    .enable     (store_enable[1]),
    .write      (store_write[1]),
    .address    (store_address[1]),
    .write_data (store_write_data[1]),
    .read_data  (store_read_data[1])
  );

  // PAGE TABLE AND FRAME BUFFER
  logic              phase;
  logic [6:0]        page_next;
  logic [13:0]       page_length;
  logic [2:0]        page_run;
  logic [5:0]        page_units;
  logic [2:0]        page_beats;
  logic              page_first;
  logic              page_last;
  logic [3:0]        page_landed;
  logic [2:0]        page_copied;
  logic              page_lost;
  logic              page_mark;
  logic              spare_valid;
  logic [6:0]        spare_page;
  logic              spare_take;
  logic              alloc_valid;
  logic [6:0]        alloc_page;
  logic [13:0]       alloc_length;
  logic [2:0]        alloc_beats;
  logic              alloc_first;
  logic              alloc_last;
  logic              alloc_link;
  logic [6:0]        alloc_tail;
  logic [2:0]        alloc_run;
  logic [5:0]        alloc_units;
  logic              alloc_mark;
  logic              copy_valid;
  logic [6:0]        copy_page;
  logic [2:0]        copy_count;
  logic              release_valid;
  logic [6:0]        release_page;
  logic              release_empties;
  logic [1:0]        copy_rows;
  logic              free_valid;
  logic [6:0]        free_page;
  logic              restart_valid;
  logic [8:0]        restart_channel;
  logic              lose_valid;
  logic [6:0]        lose_page;
  logic              lose_clear;
  logic              write_valid;
  logic              write_lost;
  logic              write_pair;
  logic [6:0]        write_page;
  logic [2:0]        write_half;
  logic [127:0]      write_data;
  logic              write_ready;
  logic              fetch_valid;
  logic [7:0]        fetch_address;
  logic [1:0]        buffer_enable;
  logic [1:0]        buffer_write;
  logic [1:0][7:0]   buffer_address;
  logic [255:0]      buffer_write_data;
  logic [1:0][255:0] buffer_read_data;

  txbm_page_table u_pages (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .phase             (phase),
    .read_page         (page_address),
    .read_next         (page_next),
    .read_length       (page_length),
    .read_run          (page_run),
    .read_units        (page_units),
    .read_beats        (page_beats),
    .read_first        (page_first),
    .read_last         (page_last),
    .read_landed       (page_landed),
    .read_copied       (page_copied),
    .read_lost         (page_lost),
    .read_mark         (page_mark),
    .spare_valid       (spare_valid),
    .spare_page        (spare_page),
    .spare_take        (spare_take),
    .alloc_valid       (alloc_valid),
    .alloc_page        (alloc_page),
    .alloc_length      (alloc_length),
    .alloc_beats       (alloc_beats),
    .alloc_first       (alloc_first),
    .alloc_last        (alloc_last),
    .alloc_link        (alloc_link),
    .alloc_tail        (alloc_tail),
    .alloc_run         (alloc_run),
    .alloc_units       (alloc_units),
    .alloc_mark        (alloc_mark),
    .copy_valid        (copy_valid),
    .copy_page         (copy_page),
    .copy_count        (copy_count),
    .release_valid     (release_valid),
    .release_page      (release_page),
    .free_valid        (free_valid),
    .free_page         (free_page),
    .lose_valid        (lose_valid),
    .lose_page         (lose_page),
    .lose_clear        (lose_clear),
    .write_valid       (write_valid),
    .write_lost        (write_lost),
    .write_pair        (write_pair),
    .write_page        (write_page),
    .write_half        (write_half),
    .write_data        (write_data),
    .write_ready       (write_ready),
    .fetch_valid       (fetch_valid),
    .fetch_address     (fetch_address),
    .buffer_enable     (buffer_enable),
    .buffer_write      (buffer_write),
    .buffer_address    (buffer_address),
    .buffer_write_data (buffer_write_data),
    .pages_in_use      (pages_in_use)
  );

  txbm_sram_256x256 u_fb0 (
    .clk        (clk_core),
    .enable     (buffer_enable[0]),
    .write      (buffer_write[0]),
    .address    (buffer_address[0]),
    .write_data (buffer_write_data),
    .read_data  (buffer_read_data[0])
  );

  txbm_sram_256x256 u_fb1 (
    .clk        (clk_core),
    .enable     (buffer_enable[1]),
    .write      (buffer_write[1]),
    .address    (buffer_address[1]),
    .write_data (buffer_write_data),
    .read_data  (buffer_read_data[1])
  );

  // SLOT READER AND SEGMENT STORE
  logic                     commit_valid;
  logic [8:0]               commit_channel;
  logic                     commit_row;
  logic [5:0]               commit_meta;
  logic                     commit_double;
  logic [5:0]               commit_meta_other;
  logic [3:0]               segment_read;
  logic [7:0]               segment_read_address;
  logic [3:0][127:0]        segment_data;
  logic [CHANNELS-1:0]      segment_free;
  logic [CHANNELS-1:0]      segment_empty;
  logic                     s1_write_row;
  logic                     s1_empty;
  logic [1:0]               s1_rows;
  logic                     s1_half;
  logic                     drop_set;
  logic [8:0]               drop_channel;
  logic                     consume_valid;
  logic [8:0]               consume_channel;
  logic [2:0]               consume_words;
  logic                     consume_marked;
  logic                     start_valid;
  logic                     start_hold;
  logic [8:0]               start_channel;
  logic [3:0]               segment_enable;
  logic [3:0]               segment_write;
  logic [3:0][7:0]          segment_address;
  logic [1:0][127:0]        segment_write_data;

  txbm_slot_reader #(
    .CHANNELS (CHANNELS)
  ) u_reader (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .slot_req_valid    (slot_req_valid),
    .slot_req_channel  (slot_req_channel),
    .slot_rsp_valid    (slot_rsp_valid),
    .slot_rsp_data     (slot_rsp_data),
    .slot_rsp_sop      (slot_rsp_sop),
    .slot_rsp_eop      (slot_rsp_eop),
    .slot_rsp_bytes    (slot_rsp_bytes),
    .slot_rsp_abort    (slot_rsp_abort),
    .commit_valid      (commit_valid),
    .commit_channel    (commit_channel),
    .commit_row        (commit_row),
    .commit_meta       (commit_meta),
    .commit_double     (commit_double),
    .commit_meta_other (commit_meta_other),
    .stop_valid        (stop_valid),
    .stop_channel      (stop_channel),
    .start_valid       (start_valid),
    .start_hold        (start_hold),
    .start_channel     (start_channel),
    .segment_read      (segment_read),
    .segment_address   (segment_read_address),
    .segment_data      (segment_data),
    .segment_free      (segment_free),
    .segment_empty     (segment_empty),
    .s1_channel        (s1_channel),
    .s1_write_row      (s1_write_row),
    .s1_empty          (s1_empty),
    .s1_rows           (s1_rows),
    .s1_half           (s1_half),
    .abort_set         (abort_set_a),
    .abort_channel     (abort_channel_a),
    .drop_set          (drop_set),
    .drop_channel      (drop_channel),
    .rule_error        (event_rule_error),
    .consume_valid     (consume_valid),
    .consume_channel   (consume_channel),
    .consume_words     (consume_words),
    .consume_marked    (consume_marked)
  );

  txbm_sram_256x128 u_seg0 (
    .clk        (clk_core),
    .enable     (segment_enable[0]),
    .write      (segment_write[0]),
    .address    (segment_address[0]),
    .write_data (segment_write_data[0]),
    .read_data  (segment_data[0])
  );

  txbm_sram_256x128 u_seg1 (
    .clk        (clk_core),
    .enable     (segment_enable[1]),
    .write      (segment_write[1]),
    .address    (segment_address[1]),
    .write_data (segment_write_data[1]),
    .read_data  (segment_data[1])
  );

  txbm_sram_256x128 u_seg2 (
    .clk        (clk_core),
    .enable     (segment_enable[2]),
    .write      (segment_write[2]),
    .address    (segment_address[2]),
    .write_data (segment_write_data[0]),
    .read_data  (segment_data[2])
  );

  txbm_sram_256x128 u_seg3 (
    .clk        (clk_core),
    .enable     (segment_enable[3]),
    .write      (segment_write[3]),
    .address    (segment_address[3]),
    .write_data (segment_write_data[1]),
    .read_data  (segment_data[3])
  );

  // REFILL
  logic land_valid;
  logic [8:0] land_channel;
  logic s1_busy;
  logic [1:0] s1_coming;
  logic [CHANNELS-1:0] copy_dropping;
  logic offer_valid;
  logic [6:0] offer_page;
  logic [2:0] offer_beats;
  logic offer_first;
  logic offer_last;
  logic [13:0] offer_length;
  logic offer_mark;
  logic merge_valid;
  logic merge_release;

  txbm_refill #(
    .CHANNELS (CHANNELS)
  ) u_refill (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .segment_free         (segment_free),
    .segment_empty        (segment_empty),
    .s1_write_row         (s1_write_row),
    .s1_empty             (s1_empty),
    .s1_busy              (s1_busy),
    .s1_coming            (s1_coming),
    .consume_valid        (consume_valid),
    .consume_channel      (consume_channel),
    .copy_dropping        (copy_dropping),
    .land_valid           (land_valid),
    .land_channel         (land_channel),
    .offer_valid          (offer_valid),
    .offer_page           (offer_page),
    .offer_beats          (offer_beats),
    .offer_first          (offer_first),
    .offer_last           (offer_last),
    .offer_length         (offer_length),
    .offer_mark           (offer_mark),
    .merge_valid          (merge_valid),
    .merge_release        (merge_release),
    .drop_set             (drop_set),
    .drop_channel         (drop_channel),
    .stop_valid           (stop_valid),
    .stop_channel         (stop_channel),
    .restart_valid        (restart_valid),
    .restart_channel      (restart_channel),
    .request_valid        (refill_request_valid),
    .request_channel      (refill_request_channel),
    .request_ready        (refill_request_ready),
    .urgent_groups        (urgent_groups),
    .engine_channel       (engine_request_channel),
    .engine_urgent        (engine_urgent),
    .s1_valid             (s1_valid),
    .s1_refill            (s1_refill),
    .s1_channel           (s1_channel),
    .s2_valid             (s2_valid),
    .s2_refill            (s2_refill),
    .s3_valid             (s3_valid),
    .s3_refill            (s3_refill),
    .s3_channel           (s3_channel),
    .s3_word              (s3_word),
    .s4_channel           (s4_channel),
    .context_write        (refill_context_write),
    .context_word         (refill_context_word),
    .page_next            (page_next),
    .page_length          (page_length),
    .page_beats           (page_beats),
    .page_first           (page_first),
    .page_last            (page_last),
    .page_landed          (page_landed),
    .page_copied          (page_copied),
    .page_lost            (page_lost),
    .page_mark            (page_mark),
    .copy_valid           (copy_valid),
    .copy_page            (copy_page),
    .copy_count           (copy_count),
    .release_valid        (release_valid),
    .release_page         (release_page),
    .release_empties      (release_empties),
    .copy_rows            (copy_rows),
    .free_valid           (free_valid),
    .free_page            (free_page),
    .phase                (phase),
    .fetch_valid          (fetch_valid),
    .fetch_address        (fetch_address),
    .buffer_read_data     (buffer_read_data),
    .segment_read         (segment_read),
    .segment_read_address (segment_read_address),
    .segment_enable       (segment_enable),
    .segment_write        (segment_write),
    .segment_address      (segment_address),
    .segment_write_data   (segment_write_data),
    .commit_valid         (commit_valid),
    .commit_channel       (commit_channel),
    .commit_row           (commit_row),
    .commit_meta          (commit_meta),
    .commit_double        (commit_double),
    .commit_meta_other    (commit_meta_other),
    .abort_set            (abort_set_b),
    .abort_channel        (abort_channel_b)
  );

  // DESCRIPTOR ENGINE
  txbm_desc_engine #(
    .CHANNELS (CHANNELS)
  ) u_engine (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_setup        (cmd_setup),
    .cmd_stop         (cmd_stop),
    .cmd_channel      (cmd_channel),
    .cmd_class        (cmd_class),
    .cmd_pointer      (cmd_pointer),
    .cmd_start        (cmd_start),
    .eng_cpl_valid    (eng_cpl_valid),
    .eng_cpl_ready    (eng_cpl_ready),
    .eng_cpl_data     (eng_cpl_data),
    .class_depth      (class_depth),
    .class_chunk      (class_chunk),
    .class_trigger    (class_trigger),
    .deep_limit       (deep_limit),
    .deep_pages       (deep_pages),
    .event_free_empty (event_free_empty),
    .event_read_error (event_read_error),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_addr         (req_addr),
    .req_beats_m1     (req_beats_m1),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_data        (beat_data),
    .beat_error       (beat_error),
    .fabric_down      (fabric_down),
    .s1_rows          (s1_rows),
    .s1_half          (s1_half),
    .s1_busy          (s1_busy),
    .s1_coming        (s1_coming),
    .copy_dropping    (copy_dropping),
    .consume_valid    (consume_valid),
    .consume_channel  (consume_channel),
    .consume_words    (consume_words),
    .consume_marked   (consume_marked),
    .request_valid    (engine_request_valid),
    .request_channel  (engine_request_channel),
    .request_ready    (engine_request_ready),
    .s1_valid         (s1_valid),
    .s1_channel       (s1_channel),
    .s2_valid         (s2_valid),
    .s2_channel       (s2_channel),
    .s3_valid         (s3_valid),
    .s2_word          (s2_word),
    .s3_channel       (s3_channel),
    .s3_word          (s3_word),
    .s4_valid         (s4_valid),
    .s4_refill        (s4_refill),
    .s4_channel       (s4_channel),
    .context_write    (engine_context_write),
    .context_word     (engine_context_word),
    .page_address     (engine_page),
    .refill_release   (release_valid),
    .refill_empties   (release_empties),
    .refill_rows      (copy_rows),
    .restart_valid    (restart_valid),
    .restart_channel  (restart_channel),
    .page_length      (page_length),
    .page_run         (page_run),
    .page_units       (page_units),
    .page_beats       (page_beats),
    .page_copied      (page_copied),
    .spare_valid      (spare_valid),
    .spare_page       (spare_page),
    .spare_take       (spare_take),
    .phase            (phase),
    .alloc_valid      (alloc_valid),
    .alloc_page       (alloc_page),
    .alloc_length     (alloc_length),
    .alloc_beats      (alloc_beats),
    .alloc_first      (alloc_first),
    .alloc_last       (alloc_last),
    .alloc_link       (alloc_link),
    .alloc_tail       (alloc_tail),
    .alloc_run        (alloc_run),
    .alloc_units      (alloc_units),
    .alloc_mark       (alloc_mark),
    .lose_valid       (lose_valid),
    .lose_page        (lose_page),
    .lose_clear       (lose_clear),
    .write_valid      (write_valid),
    .write_lost       (write_lost),
    .write_pair       (write_pair),
    .write_page       (write_page),
    .write_half       (write_half),
    .write_data       (write_data),
    .write_ready      (write_ready),
    .land_valid       (land_valid),
    .land_channel     (land_channel),
    .offer_valid      (offer_valid),
    .offer_page       (offer_page),
    .offer_beats      (offer_beats),
    .offer_first      (offer_first),
    .offer_last       (offer_last),
    .offer_length     (offer_length),
    .offer_mark       (offer_mark),
    .merge_valid      (merge_valid),
    .merge_release    (merge_release),
    .start_valid      (start_valid),
    .start_hold       (start_hold),
    .start_channel    (start_channel)
  );

  // SCAN
  // Chains are stitched in the netlist.
  assign scan_out = '0;

endmodule
