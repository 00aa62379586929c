// Bank, bank-group and channel timing state of one channel. Each timer counts down to zero and a
// command loads P - 1 into it (the precharge timer keeps the larger value), and after a reset every
// timer starts at 63 with every bank unknown. For the next cycle the unit gives per-bank read, write,
// activate and precharge permissions, both without a command and with the picked one.

module bank_state (
  input  logic                clk,
  input  logic                reset,
  input  kauri_pkg::params_t  params,

  // picked command
  input  logic [15:0]         access_bank_select,
  input  logic                access_write,
  input  logic [15:0]         activate_bank_select,
  input  logic [15:0]         precharge_bank_select,
  input  logic [13:0]         grant_row,
  input  logic                issue,

  // insert at M3
  input  logic [3:0]          insert_bank,
  input  logic [13:0]         insert_row,
  output logic                insert_row_open,

  // queue summary and next-cycle permissions
  input  logic [15:0]         bank_miss,
  input  logic [1:0][15:0]    bank_hit_next,
  input  logic [1:0][15:0]    bank_miss_next,
  input  logic                overdue_next,
  output logic [1:0][15:0]    bank_read_ready,
  output logic [1:0][15:0]    bank_write_ready,
  output logic [1:0][15:0]    bank_activate_ready,
  output logic [1:0][15:0]    bank_precharge_ready,
  output logic [2:0]          faw_count,

  // refresh
  input  logic                refresh_hold,
  output logic [15:0]         refresh_ready,
  output logic                all_precharged
);

  localparam logic [5:0] TIMER_START = 6'd63;

  function automatic logic [5:0] count_down(input logic [5:0] count);
    return (count == 6'd0) ? 6'd0 : count - 6'd1;
  endfunction

  function automatic logic [5:0] larger(input logic [5:0] first, input logic [5:0] second);
    return (first > second) ? first : second;
  endfunction

  // Timer and bank registers
  logic [15:0][5:0]  activate_timer;
  logic [15:0][5:0]  column_timer;
  logic [15:0][5:0]  precharge_timer;
  logic [3:0][5:0]   long_column_timer;
  logic [3:0][5:0]   long_activate_timer;
  logic [5:0]        short_column_timer;
  logic [5:0]        short_activate_timer;
  logic [5:0]        read_write_timer;
  logic [5:0]        write_read_timer;
  logic [3:0][5:0]   window_slot;
  logic [15:0]       bank_closed;
  logic [15:0]       bank_open;
  logic [15:0][13:0] open_row;
  logic [15:0][7:0]  starve_count;

  // Parameters of one cycle
  logic t_rp_one;
  logic t_rcd_one;
  logic t_ras_one;
  logic t_rtp_one;
  logic t_wr_one;
  logic t_ccd_l_one;
  logic t_rrd_l_one;
  logic t_ccd_s_one;
  logic t_rrd_s_one;
  logic t_rtw_one;
  logic t_wtr_one;
  logic t_faw_one;
  logic age_limit_zero;

  assign t_rp_one       = (params.t_rp == 6'd1);
  assign t_rcd_one      = (params.t_rcd == 6'd1);
  assign t_ras_one      = (params.t_ras == 6'd1);
  assign t_rtp_one      = (params.t_rtp == 6'd1);
  assign t_wr_one       = (params.t_wr == 6'd1);
  assign t_ccd_l_one    = (params.t_ccd_l == 6'd1);
  assign t_rrd_l_one    = (params.t_rrd_l == 6'd1);
  assign t_ccd_s_one    = (params.t_ccd_s == 6'd1);
  assign t_rrd_s_one    = (params.t_rrd_s == 6'd1);
  assign t_rtw_one      = (params.t_rtw == 6'd1);
  assign t_wtr_one      = (params.t_wtr == 6'd1);
  assign t_faw_one      = (params.t_faw == 6'd1);
  assign age_limit_zero = (params.age_limit == 8'd0);

  // Timers that are clear next cycle unless reloaded
  logic [15:0] activate_ending;
  logic [15:0] column_ending;
  logic [15:0] precharge_ending;
  logic [3:0]  long_column_ending;
  logic [3:0]  long_activate_ending;
  logic [3:0]  slot_ending;
  logic        short_column_ending;
  logic        short_activate_ending;
  logic        read_write_ending;
  logic        write_read_ending;

  for (genvar bank = 0; bank < 16; bank++) begin : bank_ending
    assign activate_ending[bank]  = (activate_timer[bank] <= 6'd1);
    assign column_ending[bank]    = (column_timer[bank] <= 6'd1);
    assign precharge_ending[bank] = (precharge_timer[bank] <= 6'd1);
  end

  for (genvar group = 0; group < 4; group++) begin : group_ending
    assign long_column_ending[group]   = (long_column_timer[group] <= 6'd1);
    assign long_activate_ending[group] = (long_activate_timer[group] <= 6'd1);
  end

  for (genvar slot = 0; slot < 4; slot++) begin : window_ending
    assign slot_ending[slot] = (window_slot[slot] <= 6'd1);
  end

  assign short_column_ending   = (short_column_timer <= 6'd1);
  assign short_activate_ending = (short_activate_timer <= 6'd1);
  assign read_write_ending     = (read_write_timer <= 6'd1);
  assign write_read_ending     = (write_read_timer <= 6'd1);

  // First free window slot
  logic [3:0] slot_free;
  logic [3:0] slot_first;

  for (genvar slot = 0; slot < 4; slot++) begin : window_free
    assign slot_free[slot] = (window_slot[slot] == 6'd0);
  end

  assign slot_first[0] = slot_free[0];
  assign slot_first[1] = slot_free[1] & ~slot_free[0];
  assign slot_first[2] = slot_free[2] & ~|slot_free[1:0];
  assign slot_first[3] = slot_free[3] & ~|slot_free[2:0];

  // Starvation count. A precharge should also clear the count, but its bank is closed in the next
  // cycle and clears the count itself, and starvation has no effect on a closed bank. The count
  // therefore ignores the precharge and stays out of the issue select.
  logic [15:0]      starve_grow;
  logic [15:0][7:0] starve_step;
  logic [15:0]      starve_step_limit;

  for (genvar bank = 0; bank < 16; bank++) begin : starve
    assign starve_grow[bank]       = bank_open[bank] & bank_miss[bank];
    assign starve_step[bank]       = (starve_count[bank] == 8'd255) ? 8'd255 : starve_count[bank] + 8'd1;
    assign starve_step_limit[bank] = (starve_step[bank] >= params.age_limit);

    always_ff @(posedge clk) begin
      if (reset) begin
        starve_count[bank] <= 8'd0;
      end else begin
        starve_count[bank] <= starve_grow[bank] ? starve_step[bank] : 8'd0;
      end
    end
  end

  // An overdue channel has no starving bank, or an overdue row hit on a starving bank could never
  // issue. The overdue flag and the count limit come from registers alone, so they are merged here
  // ahead of the per-command miss term and add nothing to the pick loop.
  logic [15:0] starve_armed;

  for (genvar bank = 0; bank < 16; bank++) begin : starve_gate
    assign starve_armed[bank] = (starve_grow[bank] ? starve_step_limit[bank] : age_limit_zero);
  end

  // Open row of the insert bank before this cycle's command
  assign insert_row_open = bank_open[insert_bank] & (open_row[insert_bank] == insert_row);

  // Next state, without a command (index 0) and with the picked command (index 1)
  logic [1:0][15:0][5:0] activate_timer_next;
  logic [1:0][15:0][5:0] column_timer_next;
  logic [1:0][15:0][5:0] precharge_timer_next;
  logic [1:0][3:0][5:0]  long_column_timer_next;
  logic [1:0][3:0][5:0]  long_activate_timer_next;
  logic [1:0][5:0]       short_column_timer_next;
  logic [1:0][5:0]       short_activate_timer_next;
  logic [1:0][5:0]       read_write_timer_next;
  logic [1:0][5:0]       write_read_timer_next;
  logic [1:0][3:0][5:0]  window_slot_next;
  logic [1:0][2:0]       faw_count_next;
  logic [1:0][15:0]      bank_closed_next;
  logic [1:0][15:0]      bank_open_next;
  logic [1:0][15:0]      refresh_ready_next;

  for (genvar issued = 0; issued < 2; issued++) begin : next

    // Command decode
    logic [15:0] activate_bank;
    logic [15:0] precharge_bank;
    logic [15:0] access_bank;
    logic [3:0]  activate_group;
    logic [3:0]  access_group;
    logic        activate_any;
    logic        read_any;
    logic        write_any;

    assign activate_bank  = (issued == 1) ? activate_bank_select : 16'd0;
    assign precharge_bank = (issued == 1) ? precharge_bank_select : 16'd0;
    assign access_bank    = (issued == 1) ? access_bank_select : 16'd0;
    assign activate_any   = |activate_bank;
    assign read_any       = |access_bank & ~access_write;
    assign write_any      = |access_bank & access_write;

    for (genvar group = 0; group < 4; group++) begin : group_decode
      assign activate_group[group] = |activate_bank[4*group +: 4];
      assign access_group[group]   = |access_bank[4*group +: 4];
    end

    // Bank timers and status
    logic [15:0] activate_clear;
    logic [15:0] column_clear;
    logic [15:0] precharge_clear;
    logic [15:0] starving;
    logic [15:0] column_starving;

    for (genvar bank = 0; bank < 16; bank++) begin : bank_next
      logic       precharge_reload;
      logic [5:0] precharge_load;
      logic       precharge_load_one;

      // The precharge timer keeps the later of its count and the new load
      assign precharge_reload   = activate_bank[bank] | access_bank[bank];
      assign precharge_load     = activate_bank[bank] ? params.t_ras - 6'd1 : access_write ? params.t_wr - 6'd1 : params.t_rtp - 6'd1;
      assign precharge_load_one = activate_bank[bank] ? t_ras_one : access_write ? t_wr_one : t_rtp_one;

      assign activate_timer_next[issued][bank]  = precharge_bank[bank] ? params.t_rp - 6'd1 : count_down(activate_timer[bank]);
      assign column_timer_next[issued][bank]    = activate_bank[bank] ? params.t_rcd - 6'd1 : count_down(column_timer[bank]);
      assign precharge_timer_next[issued][bank] = precharge_reload ? larger(count_down(precharge_timer[bank]), precharge_load) : count_down(precharge_timer[bank]);

      assign activate_clear[bank]  = precharge_bank[bank] ? t_rp_one : activate_ending[bank];
      assign column_clear[bank]    = activate_bank[bank] ? t_rcd_one : column_ending[bank];
      assign precharge_clear[bank] = precharge_ending[bank] & (~precharge_reload | precharge_load_one);

      assign bank_closed_next[issued][bank] = (bank_closed[bank] | precharge_bank[bank]) & ~activate_bank[bank];
      assign bank_open_next[issued][bank]   = (bank_open[bank] | activate_bank[bank]) & ~precharge_bank[bank];

      assign starving[bank] = bank_miss_next[issued][bank] & starve_armed[bank];
      assign column_starving[bank] = starving[bank] & ~overdue_next;
    end

    // Bank-group timers
    logic [3:0] long_column_clear;
    logic [3:0] long_activate_clear;

    for (genvar group = 0; group < 4; group++) begin : group_next
      assign long_column_timer_next[issued][group]   = access_group[group] ? params.t_ccd_l - 6'd1 : count_down(long_column_timer[group]);
      assign long_activate_timer_next[issued][group] = activate_group[group] ? params.t_rrd_l - 6'd1 : count_down(long_activate_timer[group]);

      assign long_column_clear[group]   = access_group[group] ? t_ccd_l_one : long_column_ending[group];
      assign long_activate_clear[group] = activate_group[group] ? t_rrd_l_one : long_activate_ending[group];
    end

    // Channel timers
    logic short_column_clear;
    logic short_activate_clear;
    logic read_write_clear;
    logic write_read_clear;

    assign short_column_timer_next[issued]   = (read_any | write_any) ? params.t_ccd_s - 6'd1 : count_down(short_column_timer);
    assign short_activate_timer_next[issued] = activate_any ? params.t_rrd_s - 6'd1 : count_down(short_activate_timer);
    assign read_write_timer_next[issued]     = read_any ? params.t_rtw - 6'd1 : count_down(read_write_timer);
    assign write_read_timer_next[issued]     = write_any ? params.t_wtr - 6'd1 : count_down(write_read_timer);

    assign short_column_clear   = (read_any | write_any) ? t_ccd_s_one : short_column_ending;
    assign short_activate_clear = activate_any ? t_rrd_s_one : short_activate_ending;
    assign read_write_clear     = read_any ? t_rtw_one : read_write_ending;
    assign write_read_clear     = write_any ? t_wtr_one : write_read_ending;

    // Four-activate window
    logic [3:0] slot_load;
    logic [3:0] slot_clear;
    logic       window_open;

    assign slot_load = activate_any ? slot_first : 4'd0;

    for (genvar slot = 0; slot < 4; slot++) begin : slot_next
      assign window_slot_next[issued][slot] = slot_load[slot] ? params.t_faw - 6'd1 : count_down(window_slot[slot]);
      assign slot_clear[slot] = slot_load[slot] ? t_faw_one : slot_ending[slot];
    end

    assign window_open            = |slot_clear;
    assign faw_count_next[issued] = 3'(!slot_clear[0]) + 3'(!slot_clear[1]) + 3'(!slot_clear[2]) + 3'(!slot_clear[3]);

    // Permissions for the next cycle
    for (genvar bank = 0; bank < 16; bank++) begin : ready
      logic column_common;

      assign column_common = column_clear[bank] & long_column_clear[bank / 4] & short_column_clear & ~column_starving[bank];

      assign bank_read_ready[issued][bank]      = column_common & write_read_clear;
      assign bank_write_ready[issued][bank]     = column_common & read_write_clear;
      assign bank_activate_ready[issued][bank]  = bank_closed_next[issued][bank] & activate_clear[bank] & long_activate_clear[bank / 4] & short_activate_clear & window_open;
      assign bank_precharge_ready[issued][bank] = ~bank_closed_next[issued][bank] & precharge_clear[bank] & (~bank_hit_next[issued][bank] | starving[bank]);
      assign refresh_ready_next[issued][bank]   = refresh_hold & ~bank_closed_next[issued][bank] & precharge_clear[bank];
    end

  end

  // Registers
  always_ff @(posedge clk) begin
    if (reset) begin
      activate_timer       <= {16{TIMER_START}};
      column_timer         <= {16{TIMER_START}};
      precharge_timer      <= {16{TIMER_START}};
      long_column_timer    <= {4{TIMER_START}};
      long_activate_timer  <= {4{TIMER_START}};
      short_column_timer   <= TIMER_START;
      short_activate_timer <= TIMER_START;
      read_write_timer     <= TIMER_START;
      write_read_timer     <= TIMER_START;
      window_slot          <= {4{TIMER_START}};
      faw_count            <= 3'd4;
      bank_closed          <= 16'd0;
      bank_open            <= 16'd0;
      refresh_ready        <= 16'd0;
    end else begin
      activate_timer       <= activate_timer_next[issue];
      column_timer         <= column_timer_next[issue];
      precharge_timer      <= precharge_timer_next[issue];
      long_column_timer    <= long_column_timer_next[issue];
      long_activate_timer  <= long_activate_timer_next[issue];
      short_column_timer   <= short_column_timer_next[issue];
      short_activate_timer <= short_activate_timer_next[issue];
      read_write_timer     <= read_write_timer_next[issue];
      write_read_timer     <= write_read_timer_next[issue];
      window_slot          <= window_slot_next[issue];
      faw_count            <= faw_count_next[issue];
      bank_closed          <= bank_closed_next[issue];
      bank_open            <= bank_open_next[issue];
      refresh_ready        <= refresh_ready_next[issue];
    end
  end

  // Every bank closed and past t_rp, for the refresh acknowledge
  logic [15:0] activate_done;

  for (genvar bank = 0; bank < 16; bank++) begin : precharged
    assign activate_done[bank] = (activate_timer[bank] == 6'd0);
  end

  assign all_precharged = &bank_closed & &activate_done;

  // Open rows. An activate is only picked for a closed bank, whose row is unused, so the row loads
  // on the pick and leaves the issue out of this wide enable.
  for (genvar bank = 0; bank < 16; bank++) begin : row_register
    always_ff @(posedge clk) begin
      if (reset) begin
        open_row[bank] <= 14'd0;
      end else if (activate_bank_select[bank]) begin
        open_row[bank] <= grant_row;
      end
    end
  end

endmodule
