// Input sequencer
module acq_burst_in
  import acq_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                run,
  input  logic                dsc_valid,
  input  logic [31:0]         dsc_data,
  output logic                dsc_ready,
  input  logic                cor_valid,
  input  logic                cor_hit,
  input  logic [3:0]          cor_phase,
  input  logic [(E+1)*32-1:0] cor_lanes,
  output logic                est_valid,
  output logic                est_half,
  output logic                est_first,
  output logic                est_last,
  output logic [(E+1)*32-1:0] est_lanes,
  input  logic                stk_valid,
  input  logic                dif_valid,
  output logic                sol_start,
  input  logic                sol_done,
  input  logic [127:0]        sol_m,
  input  logic [31:0]         sol_f,
  input  logic                sol_weak,
  output logic                mark_tstart,
  output logic                mark_first,
  output logic                rec_push,
  output logic [7:0]          rec_onu,
  output logic [9:0]          rec_len,
  output logic [3:0]          rec_phase,
  output logic                rec_fill,
  output logic [127:0]        rec_m,
  output logic [31:0]         rec_f,
  output logic                rec_weak,
  input  logic                rec_full,
  output logic [2:0]          dsc_held,
  output logic                ev_dsc,
  output logic                ev_hit,
  output logic                ev_miss
);

  localparam int TW = 24;

  typedef enum logic [2:0] {
    S_IDLE,
    S_BASE,
    S_END,
    S_ARM,
    S_SEARCH,
    S_TRAIN
  } state_t;

  logic          clear;

  assign clear = rst || !run;

  // descriptor queue
  logic          accept;
  logic          pop;
  logic          nonempty;
  logic [31:0]   head;

  acq_burst_dsc u_dsc (
    .clk       (clk),
    .rst       (rst),
    .run       (run),
    .dsc_valid (dsc_valid),
    .dsc_data  (dsc_data),
    .dsc_ready (dsc_ready),
    .accept    (accept),
    .pop       (pop),
    .nonempty  (nonempty),
    .head      (head),
    .held      (dsc_held)
  );

  assign ev_dsc = accept;

  // cycle timer
  // The timer runs L_CORR cycles behind the cycle count, so in every cycle it
  // holds the sampling edge of the word that reaches cor_* in the next cycle.
  logic [TW-1:0] timer;

  always_ff @(posedge clk) begin
    if (clear) begin
      timer <= '0;
    end else begin
      timer <= timer + TW'(1);
    end
  end

  // window time line
  state_t        state;
  logic          seen_first;
  logic [TW-1:0] win_start;
  logic [TW-1:0] win_end;
  logic [TW-1:0] next_start;
  logic [TW-1:0] next_end;
  logic          advance;
  logic [7:0]    cur_onu;
  logic [9:0]    cur_len;
  logic [9:0]    cur_start;
  logic [3:0]    cur_width;
  logic [7:0]    width_cycles;

  // A zero length stands for 16 units (128 cycles).
  assign width_cycles = {cur_width == 4'd0, cur_width, 3'd0};

  always_ff @(posedge clk) begin
    if (clear) begin
      seen_first <= 1'b0;
    end else if (accept) begin
      seen_first <= 1'b1;
    end
  end

  // The first window counts from the acceptance edge, every later one from
  // the previous window start.
  always_ff @(posedge clk) begin
    if (accept && !seen_first) begin
      win_start <= timer + TW'(L_CORR);
    end else if (state == S_BASE) begin
      win_start <= win_start + {{(TW-13){1'b0}}, cur_start, 3'd0};
    end else if (advance) begin
      win_start <= next_start;
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_END) begin
      win_end <= win_start + {{(TW-8){1'b0}}, width_cycles};
    end else if (advance) begin
      win_end <= next_end;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      cur_onu <= head[7:0];
      cur_len <= head[17:8];
      cur_start <= head[27:18];
      cur_width <= head[31:28];
    end
  end

  // next window, staged from the queue head
  // The head's window is kept ready while the current one is searched, so
  // that a miss hands the word on cor_* straight to the next window. The
  // staging restarts at every pop and takes three cycles.
  logic [3:0]    head_width;
  logic [7:0]    head_cycles;
  logic [12:0]   step_start;
  logic [13:0]   step_end;
  logic          base_ready;
  logic          step_valid;
  logic          next_valid;
  logic          staged;

  assign head_width = head[31:28];
  assign head_cycles = {head_width == 4'd0, head_width, 3'd0};
  assign base_ready = (state != S_IDLE) && (state != S_BASE);

  always_ff @(posedge clk) begin
    step_start <= {head[27:18], 3'd0};
    step_end <= {1'b0, head[27:18], 3'd0} + {6'd0, head_cycles};
  end

  always_ff @(posedge clk) begin
    next_start <= win_start + {{(TW-13){1'b0}}, step_start};
    next_end <= win_start + {{(TW-14){1'b0}}, step_end};
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      step_valid <= 1'b0;
      next_valid <= 1'b0;
      staged <= 1'b0;
    end else begin
      step_valid <= nonempty && !pop;
      next_valid <= step_valid && base_ready && !pop;
      staged <= next_valid && !pop;
    end
  end

  // window flags for the word on cor_*
  logic [TW-1:0] since_start;
  logic [TW-1:0] since_end;
  logic [TW-1:0] since_next_start;
  logic [TW-1:0] since_next_end;
  logic          opened;
  logic          closed;
  logic          next_opened;
  logic          next_closed;

  assign since_start = timer - win_start;
  assign since_end = timer - win_end;
  assign since_next_start = timer - next_start;
  assign since_next_end = timer - next_end;

  always_ff @(posedge clk) begin
    if (advance) begin
      opened <= !since_next_start[TW-1];
      closed <= !since_next_end[TW-1];
    end else begin
      opened <= !since_start[TW-1];
      closed <= !since_end[TW-1];
    end
  end

  always_ff @(posedge clk) begin
    next_opened <= !since_next_start[TW-1];
    next_closed <= !since_next_end[TW-1];
  end

  // solver hand-off
  logic          want_solve;
  logic          solving;

  assign sol_start = want_solve && stk_valid && dif_valid;
  assign rec_fill = sol_done && solving;
  assign rec_m = sol_m;
  assign rec_f = sol_f;
  assign rec_weak = sol_weak;

  // search and training
  // After a miss the word on cor_* is tested against the staged window.
  logic          in_window;
  logic          hit;
  logic          miss;
  logic [6:0]    index;
  logic          train_word;
  logic          is_first;

  assign in_window = closed ? (staged && next_opened && !next_closed) : opened;
  assign hit = (state == S_SEARCH) && cor_valid && cor_hit && in_window
               && !rec_full && !want_solve && !solving;
  assign miss = (state == S_SEARCH) && closed;
  assign advance = miss && staged;
  assign pop = ((state == S_IDLE) && nonempty) || advance;
  assign train_word = (state == S_TRAIN) && cor_valid;
  assign is_first = (rec_phase == 4'd11) ? (index == 7'd65) : (index == 7'd64);

  always_ff @(posedge clk) begin
    if (clear) begin
      state <= S_IDLE;
    end else begin
      case (state)
        S_IDLE: begin
          if (nonempty) begin
            state <= S_BASE;
          end
        end
        S_BASE: begin
          state <= S_END;
        end
        S_END: begin
          state <= S_ARM;
        end
        S_ARM: begin
          state <= S_SEARCH;
        end
        S_SEARCH: begin
          if (hit) begin
            state <= S_TRAIN;
          end else if (miss && !staged) begin
            state <= S_IDLE;
          end
        end
        S_TRAIN: begin
          if (train_word && is_first) begin
            state <= S_IDLE;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // word index after the hit word
  always_ff @(posedge clk) begin
    if (hit) begin
      index <= 7'd1;
    end else if (train_word) begin
      index <= index + 7'd1;
    end
  end

  // estimator controls
  logic          half_a;
  logic          half_b;

  assign half_a = index >= 7'd1 && index <= 7'd31;
  assign half_b = index >= 7'd33 && index <= 7'd63;

  always_ff @(posedge clk) begin
    if (clear) begin
      est_valid <= 1'b0;
      est_half <= 1'b0;
      est_first <= 1'b0;
      est_last <= 1'b0;
      mark_first <= 1'b0;
    end else begin
      est_valid <= train_word && (half_a || half_b);
      est_half <= train_word && half_b;
      est_first <= train_word && index == 7'd1;
      est_last <= train_word && index == 7'd63;
      mark_first <= train_word && is_first;
    end
  end

  always_ff @(posedge clk) begin
    est_lanes <= cor_lanes;
  end

  // The tstart marker goes on the first estimator word.
  assign mark_tstart = est_first;

  // The solver starts once per burst, in the first cycle in which both
  // estimators hold their sums after the burst's last estimator word.
  always_ff @(posedge clk) begin
    if (clear) begin
      want_solve <= 1'b0;
      solving <= 1'b0;
    end else begin
      if (train_word && index == 7'd63) begin
        want_solve <= 1'b1;
      end else if (sol_start) begin
        want_solve <= 1'b0;
      end
      if (sol_start) begin
        solving <= 1'b1;
      end else if (sol_done) begin
        solving <= 1'b0;
      end
    end
  end

  // burst record and events
  always_ff @(posedge clk) begin
    if (clear) begin
      rec_push <= 1'b0;
      ev_miss <= 1'b0;
    end else begin
      rec_push <= hit;
      ev_miss <= miss;
    end
  end

  assign ev_hit = rec_push;

  always_ff @(posedge clk) begin
    if (hit) begin
      rec_onu <= advance ? head[7:0] : cur_onu;
      rec_len <= advance ? head[17:8] : cur_len;
      rec_phase <= cor_phase;
    end
  end

endmodule
