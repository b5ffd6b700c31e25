module kemi_txbm_tb_framer (
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        slot_req_valid,
  output logic [8:0]  slot_req_channel,
  input  logic        slot_rsp_valid,
  input  logic [63:0] slot_rsp_data,
  input  logic        slot_rsp_sop,
  input  logic        slot_rsp_eop,
  input  logic [2:0]  slot_rsp_bytes,
  input  logic        slot_rsp_abort
);
  import kemi_txbm_tb_pkg::*;

  bit pipe_served [8];
  int pipe_channel [8];
  real pipe_time [8];
  bit pipe_counted [8];
  longint edge_number = 0;
  int reset_edges = 0;
  int release_edges = 0;
  bit judged = 0;
  bit last_served = 0;
  bit drive_counted = 0;
  int rounds_left = 0;
  int boost_turn = 0;

  initial begin
    slot_req_valid = 0;
    slot_req_channel = '0;
    foreach (pipe_served[i]) begin
      pipe_served[i] = 0;
      pipe_channel[i] = 0;
      pipe_time[i] = 0.0;
      pipe_counted[i] = 0;
    end
  end

  always @(posedge clk_core) begin
    int now_index;
    int response_index;
    bit active;
    bit served;
    bit any_output;
    int position;
    int channel;

    now_index = int'(edge_number % 8);
    response_index = int'((edge_number + 3) % 8);
    edge_number++;

    // RESET TRACKING
    if (!rst_core_n) begin
      reset_edges++;
      release_edges = 0;
      if (reset_edges >= 3)
        judged = 1;
      if (reset_edges == 1) begin
        foreach (pipe_served[i])
          pipe_served[i] = 0;
      end
    end else begin
      reset_edges = 0;
      if (release_edges < 1000)
        release_edges++;
    end
    active = rst_core_n && release_edges >= 3;

    // RESPONSE CHECK
    any_output = slot_rsp_valid || slot_rsp_abort || slot_rsp_sop || slot_rsp_eop || slot_rsp_bytes != 3'd0 || slot_rsp_data != 64'd0;
    if (judged && !(!rst_core_n && reset_edges == 1)) begin
      if (pipe_served[response_index])
        slot_result(pipe_channel[response_index], slot_rsp_valid, slot_rsp_abort, slot_rsp_data, slot_rsp_sop, slot_rsp_eop,
                    slot_rsp_bytes, pipe_time[response_index], pipe_counted[response_index]);
      else if (any_output)
        fail($sformatf("slot outputs not 0 at an edge with no response (valid %0d abort %0d data %h sop %0d eop %0d bytes %0d)",
                       slot_rsp_valid, slot_rsp_abort, slot_rsp_data, slot_rsp_sop, slot_rsp_eop, slot_rsp_bytes));
    end

    // REQUEST SAMPLE
    served = 0;
    if (active && slot_req_valid && int'(slot_req_channel) < channels) begin
      if (last_served)
        rule_errors_expected++;
      else
        served = 1;
    end
    pipe_served[now_index] = served;
    pipe_channel[now_index] = int'(slot_req_channel);
    pipe_time[now_index] = $realtime;
    pipe_counted[now_index] = served && drive_counted;
    last_served = served;

    // DRIVE
    drive_counted = 0;
    if (rst_core_n && release_edges < 7 && release_request_mask[release_edges + 1]) begin
      slot_req_valid <= 1;
      slot_req_channel <= 9'(release_request_channel);
    end else if (manual_channel >= 0) begin
      slot_req_valid <= 1;
      slot_req_channel <= 9'(manual_channel);
      manual_channel = -1;
    end else if (calendar_on && rst_core_n) begin
      position = calendar_position;
      if (position == 0 && window_open && window_rounds > 0) begin
        rounds_left--;
        if (rounds_left == 0) begin
          window_open = 0;
          window_done = 1;
        end
      end
      if ((position == 0 || window_rounds == 0) && window_request && !window_open) begin
        window_request = 0;
        window_open = 1;
        window_done = 0;
        rounds_left = window_rounds;
        window_cycles = 0;
        window_data = 0;
        window_idle = 0;
        window_idle_linked = 0;
        window_abort = 0;
      end
      if (window_open)
        window_cycles++;
      drive_counted = window_open;
      if (window_open && window_cycles == window_length) begin
        window_open = 0;
        window_done = 1;
      end
      channel = calendar_channel[position];
      if (calendar_valid[position] && boost_channel >= 0) begin
        if (boost_turn == 0) begin
          channel = boost_channel;
          drive_counted = 0;
        end
        boost_turn = (boost_turn + 1) % 4;
      end
      slot_req_valid <= calendar_valid[position];
      slot_req_channel <= calendar_valid[position] ? 9'(channel) : 9'($urandom_range(0, 511));
      calendar_position = (position + 1) % calendar_length;
    end else begin
      slot_req_valid <= 0;
      slot_req_channel <= 9'($urandom_range(0, 511));
    end
  end

endmodule
