module tap_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // line message from the boundary register
  input  logic        message_valid,
  input  logic [23:0] message_phase,
  input  logic [23:0] message_step,
  input  logic [1:0]  message_shift,
  input  logic [5:0]  message_frame,
  input  logic [7:0]  message_index,
  input  logic        message_readout,
  input  logic        message_compare,
  input  logic        message_run,

  // resampling datapath
  output logic        next_run,
  output logic [23:0] next_phase,
  output logic [23:0] next_step,
  input  logic        line_start,
  input  logic        line_end,
  input  logic [11:0] line_pixels,
  input  logic        line_error,
  input  logic        stray_error,
  input  logic [1:0]  res_valid,
  input  logic [10:0] res_column,
  input  logic        res_last,
  input  logic        resample_busy,

  // context of the line at the resampled stream
  output logic [1:0]  stream_shift,
  output logic [5:0]  stream_frame,
  output logic        stream_accumulate,
  output logic [10:0] previous_columns,

  // profile readout window
  output logic        readout_line,
  output logic        accumulate_pending,
  input  logic        profile_busy,

  // sums of the line, with its last term
  input  logic        sad_done,
  input  logic [23:0] sad_minus,
  input  logic [23:0] sad_zero,
  input  logic [23:0] sad_plus,

  // line report and idle status
  output logic        trk_rpt_valid,
  output logic [7:0]  trk_rpt_index,
  output logic        trk_rpt_usable,
  output logic        trk_rpt_error,
  output logic        trk_rpt_late,
  output logic        trk_rpt_overlength,
  output logic [23:0] trk_rpt_sad_minus,
  output logic [23:0] trk_rpt_sad_zero,
  output logic [23:0] trk_rpt_sad_plus,
  output logic [11:0] trk_rpt_pixels,
  output logic [11:0] trk_rpt_columns,
  output logic        cfg_idle
);

  localparam int RECORDS = 4;

  logic        pending_valid;
  logic [23:0] pending_phase;
  logic [23:0] pending_step;
  logic [1:0]  pending_shift;
  logic [5:0]  pending_frame;
  logic [7:0]  pending_index;
  logic        pending_readout;
  logic        pending_compare;
  logic        pending_run;

  logic [23:0] loaded_phase;
  logic [23:0] loaded_step;
  logic [1:0]  loaded_shift;
  logic [5:0]  loaded_frame;
  logic [7:0]  loaded_index;
  logic        loaded_readout;
  logic        loaded_compare;
  logic        loaded_run;

  logic [1:0]  used_shift;
  logic [5:0]  used_frame;
  logic [7:0]  used_index;
  logic        used_readout;
  logic        used_compare;
  logic        line_accept;
  logic        load_pending;
  logic        clk_pending;
  logic        clk_loaded;

  logic [RECORDS-1:0]       record_valid;
  logic [RECORDS-1:0][7:0]  record_index;
  logic [RECORDS-1:0]       record_accumulate;
  logic [RECORDS-1:0][1:0]  record_shift;
  logic [RECORDS-1:0][5:0]  record_frame;
  logic [RECORDS-1:0]       record_compare;
  logic [RECORDS-1:0]       record_late;
  logic [RECORDS-1:0]       record_error;
  logic [RECORDS-1:0][11:0] record_pixels;
  logic [RECORDS-1:0][11:0] record_columns;
  logic [1:0]               write_pointer;
  logic [1:0]               newest_pointer;
  logic [1:0]               stream_pointer;
  logic [1:0]               report_pointer;

  logic [11:0] line_columns;
  logic        previous_clean;
  logic [7:0]  previous_index;
  logic        stray_seen;

  logic        report_usable;
  logic        report_error;
  logic        clk_report;

  // message selection
  // a pending message wins over the loaded one, both for what the datapath loads next
  // and for the record of the line that loads it.
  assign next_run = pending_valid ? pending_run : loaded_run;
  assign next_phase = pending_valid ? pending_phase : loaded_phase;
  assign next_step = pending_valid ? pending_step : loaded_step;
  assign used_shift = pending_valid ? pending_shift : loaded_shift;
  assign used_frame = pending_valid ? pending_frame : loaded_frame;
  assign used_index = pending_valid ? pending_index : loaded_index;
  assign used_readout = pending_valid ? pending_readout : loaded_readout;
  assign used_compare = pending_valid ? pending_compare : loaded_compare;

  // the datapath also strobes line_start for a start that stops the tap
  assign line_accept = line_start & next_run;
  assign load_pending = line_start & pending_valid;

  pmr_clock_gate u_gate_pending (
    .clk         (clk),
    .enable      (message_valid),
    .test_enable (test_mode),
    .clk_gated   (clk_pending)
  );

  pmr_clock_gate u_gate_loaded (
    .clk         (clk),
    .enable      (load_pending),
    .test_enable (test_mode),
    .clk_gated   (clk_loaded)
  );

  // pending message
  always_ff @(posedge clk_pending or negedge rst_n) begin
    if (!rst_n) begin
      pending_phase <= '0;
      pending_step <= '0;
      pending_shift <= '0;
      pending_frame <= '0;
      pending_index <= '0;
      pending_readout <= 1'b0;
      pending_compare <= 1'b0;
      pending_run <= 1'b0;
    end else begin
      pending_phase <= message_phase;
      pending_step <= message_step;
      pending_shift <= message_shift;
      pending_frame <= message_frame;
      pending_index <= message_index;
      pending_readout <= message_readout;
      pending_compare <= message_compare;
      pending_run <= message_run;
    end
  end

  // loaded message
  always_ff @(posedge clk_loaded or negedge rst_n) begin
    if (!rst_n) begin
      loaded_phase <= '0;
      loaded_step <= '0;
      loaded_shift <= '0;
      loaded_frame <= '0;
      loaded_index <= '0;
      loaded_readout <= 1'b0;
      loaded_compare <= 1'b0;
      loaded_run <= 1'b0;
    end else begin
      loaded_phase <= pending_phase;
      loaded_step <= pending_step;
      loaded_shift <= pending_shift;
      loaded_frame <= pending_frame;
      loaded_index <= pending_index;
      loaded_readout <= pending_readout;
      loaded_compare <= pending_compare;
      loaded_run <= pending_run;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      readout_line <= 1'b0;
    end else begin
      if (message_valid) begin
        pending_valid <= 1'b1;
      end else if (line_start) begin
        pending_valid <= 1'b0;
      end
      if (line_accept) begin
        readout_line <= used_readout;
      end else if (line_start) begin
        readout_line <= 1'b0;
      end
    end
  end

  // line records
  // one record per accepted line, written at its start, completed by its line end and
  // its last output, and freed by its report. Four records cover a run of two-pixel
  // lines at the shortest legal spacing.
  assign newest_pointer = write_pointer - 2'd1;
  assign line_columns = 12'(res_column) + 12'(res_valid[0]) + 12'(res_valid[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= '0;
      record_index <= '0;
      record_accumulate <= '0;
      record_shift <= '0;
      record_frame <= '0;
      record_compare <= '0;
      record_late <= '0;
      record_error <= '0;
      record_pixels <= '0;
      record_columns <= '0;
      write_pointer <= '0;
      stream_pointer <= '0;
      report_pointer <= '0;
    end else begin
      if (line_error && !line_accept) begin
        record_error[newest_pointer] <= 1'b1;
      end
      if (line_end && !line_accept) begin
        record_pixels[newest_pointer] <= line_pixels;
      end

      if (sad_done) begin
        record_valid[report_pointer] <= 1'b0;
        report_pointer <= report_pointer + 2'd1;
      end

      if (line_accept) begin
        record_valid[write_pointer] <= 1'b1;
        record_index[write_pointer] <= used_index;
        record_accumulate[write_pointer] <= pending_valid & !used_readout;
        record_shift[write_pointer] <= used_shift;
        record_frame[write_pointer] <= used_frame;
        record_compare[write_pointer] <= used_compare;
        record_late[write_pointer] <= !pending_valid;
        record_error[write_pointer] <= line_error;
        record_pixels[write_pointer] <= line_end ? line_pixels : 12'd0;
        write_pointer <= write_pointer + 2'd1;
      end

      if (res_last) begin
        record_columns[stream_pointer] <= line_columns;
        stream_pointer <= stream_pointer + 2'd1;
      end
    end
  end

  assign stream_shift = record_shift[stream_pointer];
  assign stream_frame = record_frame[stream_pointer];
  assign stream_accumulate = record_accumulate[stream_pointer];
  assign accumulate_pending = |(record_valid & record_accumulate);

  // previous line in the line banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_columns <= '0;
      previous_clean <= 1'b0;
      previous_index <= '0;
      stray_seen <= 1'b0;
    end else begin
      if (res_last) begin
        previous_columns <= (line_columns > 12'd1024) ? 11'd1024 : line_columns[10:0];
      end
      if (sad_done) begin
        previous_clean <= !record_error[report_pointer];
        previous_index <= record_index[report_pointer];
      end
      if (stray_error) begin
        stray_seen <= 1'b1;
      end else if (sad_done) begin
        stray_seen <= 1'b0;
      end
    end
  end

  // line report
  assign report_usable = previous_clean
                       & (previous_index + 8'd1 == record_index[report_pointer])
                       & !record_late[report_pointer]
                       & record_compare[report_pointer]
                       & !record_error[report_pointer];
  assign report_error = record_error[report_pointer] | stray_seen;

  pmr_clock_gate u_gate_report (
    .clk         (clk),
    .enable      (sad_done | trk_rpt_valid),
    .test_enable (test_mode),
    .clk_gated   (clk_report)
  );

  always_ff @(posedge clk_report or negedge rst_n) begin
    if (!rst_n) begin
      trk_rpt_valid <= 1'b0;
      trk_rpt_index <= '0;
      trk_rpt_usable <= 1'b0;
      trk_rpt_error <= 1'b0;
      trk_rpt_late <= 1'b0;
      trk_rpt_overlength <= 1'b0;
      trk_rpt_sad_minus <= '0;
      trk_rpt_sad_zero <= '0;
      trk_rpt_sad_plus <= '0;
      trk_rpt_pixels <= '0;
      trk_rpt_columns <= '0;
    end else begin
      trk_rpt_valid <= sad_done;
      trk_rpt_index <= sad_done ? record_index[report_pointer] : 8'd0;
      trk_rpt_usable <= sad_done & report_usable;
      trk_rpt_error <= sad_done & report_error;
      trk_rpt_late <= sad_done & record_late[report_pointer];
      trk_rpt_overlength <= sad_done & (record_columns[report_pointer] > 12'd1024);
      trk_rpt_sad_minus <= sad_done ? sad_minus : 24'd0;
      trk_rpt_sad_zero <= sad_done ? sad_zero : 24'd0;
      trk_rpt_sad_plus <= sad_done ? sad_plus : 24'd0;
      trk_rpt_pixels <= sad_done ? record_pixels[report_pointer] : 12'd0;
      trk_rpt_columns <= sad_done ? record_columns[report_pointer] : 12'd0;
    end
  end

  // idle status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_idle <= 1'b0;
    end else begin
      cfg_idle <= !resample_busy & (record_valid == '0) & !profile_busy & !next_run;
    end
  end

  // record bookkeeping
  // checks are written as a violation that must not be 1, so an unknown state before
  // the reset arrives does not count as a failure.
  always @(posedge clk) begin
    record_overrun: assert ((line_accept & record_valid[write_pointer]
                             & !(sad_done & (report_pointer == write_pointer))) !== 1'b1);
    record_missing: assert ((sad_done & !record_valid[report_pointer]) !== 1'b1);
  end

endmodule
