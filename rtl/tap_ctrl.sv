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
  input  logic [11:0] line_pixels,    // a cycle after line_end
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

  // the line's last terms in the SAD's difference and accumulation stages, and its sums a
  // cycle later
  input  logic        sad_closing,
  input  logic        sad_last,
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

  logic        retimed_start;
  logic        retimed_end;
  logic        retimed_error;
  logic        retimed_stray;

  logic        pending_valid;
  logic [23:0] pending_phase;
  logic [23:0] pending_step;
  logic [1:0]  pending_shift;
  logic [5:0]  pending_frame;
  logic [7:0]  pending_index;
  logic        pending_readout;
  logic        pending_compare;
  logic        pending_run;
  logic        pending_replaced;

  logic        replaced_valid;
  logic [1:0]  replaced_shift;
  logic [5:0]  replaced_frame;
  logic [7:0]  replaced_index;
  logic        replaced_readout;
  logic        replaced_compare;
  logic        replaced_run;

  logic        used_valid;
  logic [1:0]  used_shift;
  logic [5:0]  used_frame;
  logic [7:0]  used_index;
  logic        used_readout;
  logic        used_compare;
  logic        used_run;
  logic        line_accept;
  logic        readout_held;
  logic        clk_pending;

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
  logic        clk_staged;
  logic        clk_report;
  logic [7:0]  staged_index;
  logic        staged_usable;
  logic        staged_error;
  logic        staged_late;
  logic        staged_overlength;
  logic [11:0] staged_pixels;
  logic [11:0] staged_columns;

  // line events from the west end of the strip, registered once more at this end; the
  // datapath registers the pixel count itself
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retimed_start <= 1'b0;
      retimed_end <= 1'b0;
      retimed_error <= 1'b0;
      retimed_stray <= 1'b0;
    end else begin
      retimed_start <= line_start;
      retimed_end <= line_end;
      retimed_error <= line_error;
      retimed_stray <= stray_error;
    end
  end

  // message selection
  // A line start takes the newest message, used or not, so next_* come straight from the
  // pending registers. This block sees the line start a cycle late, and a message that
  // arrived in between is not the one the line took, so replaced_* keep the message it
  // displaced and its valid bit.
  assign next_run = pending_run;
  assign next_phase = pending_phase;
  assign next_step = pending_step;

  assign used_valid = pending_replaced ? replaced_valid : pending_valid;
  assign used_shift = pending_replaced ? replaced_shift : pending_shift;
  assign used_frame = pending_replaced ? replaced_frame : pending_frame;
  assign used_index = pending_replaced ? replaced_index : pending_index;
  assign used_readout = pending_replaced ? replaced_readout : pending_readout;
  assign used_compare = pending_replaced ? replaced_compare : pending_compare;
  assign used_run = pending_replaced ? replaced_run : pending_run;

  // the datapath also strobes line_start for a start that stops the tap
  assign line_accept = retimed_start & used_run;

  pmr_clock_gate u_gate_pending (
    .clk         (clk),
    .enable      (message_valid),
    .test_enable (test_mode),
    .clk_gated   (clk_pending)
  );

  // pending message and the one it replaces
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
      replaced_valid <= 1'b0;
      replaced_shift <= '0;
      replaced_frame <= '0;
      replaced_index <= '0;
      replaced_readout <= 1'b0;
      replaced_compare <= 1'b0;
      replaced_run <= 1'b0;
    end else begin
      pending_phase <= message_phase;
      pending_step <= message_step;
      pending_shift <= message_shift;
      pending_frame <= message_frame;
      pending_index <= message_index;
      pending_readout <= message_readout;
      pending_compare <= message_compare;
      pending_run <= message_run;
      replaced_valid <= pending_valid;
      replaced_shift <= pending_shift;
      replaced_frame <= pending_frame;
      replaced_index <= pending_index;
      replaced_readout <= pending_readout;
      replaced_compare <= pending_compare;
      replaced_run <= pending_run;
    end
  end

  // the readout window opens or closes in the cycle after the datapath's line start
  assign readout_line = retimed_start ? (used_run & used_readout) : readout_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_replaced <= 1'b0;
      readout_held <= 1'b0;
    end else begin
      pending_replaced <= message_valid;
      if (message_valid) begin
        pending_valid <= 1'b1;
      end else if (retimed_start && !pending_replaced) begin
        pending_valid <= 1'b0;
      end
      if (retimed_start) begin
        readout_held <= used_run & used_readout;
      end
    end
  end

  // line records
  // one record per accepted line, written at its start, completed by its line end and
  // its last output, and freed by its report. Four records cover a run of two-pixel
  // lines at the shortest legal spacing. A record counts as free a cycle before it is
  // read out, which keeps the idle and readout status in step with the datapath's line
  // start.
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
      if (retimed_error && !line_accept) begin
        record_error[newest_pointer] <= 1'b1;
      end
      if (retimed_end && !line_accept) begin
        record_pixels[newest_pointer] <= line_pixels;
      end

      if (sad_closing) begin
        record_valid[report_pointer] <= 1'b0;
      end
      if (sad_last) begin
        report_pointer <= report_pointer + 2'd1;
      end

      if (line_accept) begin
        record_valid[write_pointer] <= 1'b1;
        record_index[write_pointer] <= used_index;
        record_accumulate[write_pointer] <= used_valid & !used_readout;
        record_shift[write_pointer] <= used_shift;
        record_frame[write_pointer] <= used_frame;
        record_compare[write_pointer] <= used_compare;
        record_late[write_pointer] <= !used_valid;
        record_error[write_pointer] <= retimed_error;
        record_pixels[write_pointer] <= retimed_end ? line_pixels : 12'd0;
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
      if (sad_last) begin
        previous_clean <= !record_error[report_pointer];
        previous_index <= record_index[report_pointer];
      end
      if (retimed_stray) begin
        stray_seen <= 1'b1;
      end else if (sad_last) begin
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

  // the record is read and freed with the last term, and its fields wait here for the sums
  pmr_clock_gate u_gate_staged (
    .clk         (clk),
    .enable      (sad_last),
    .test_enable (test_mode),
    .clk_gated   (clk_staged)
  );

  always_ff @(posedge clk_staged or negedge rst_n) begin
    if (!rst_n) begin
      staged_index <= '0;
      staged_usable <= 1'b0;
      staged_error <= 1'b0;
      staged_late <= 1'b0;
      staged_overlength <= 1'b0;
      staged_pixels <= '0;
      staged_columns <= '0;
    end else begin
      staged_index <= record_index[report_pointer];
      staged_usable <= report_usable;
      staged_error <= report_error;
      staged_late <= record_late[report_pointer];
      staged_overlength <= record_columns[report_pointer] > 12'd1024;
      staged_pixels <= record_pixels[report_pointer];
      staged_columns <= record_columns[report_pointer];
    end
  end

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
      trk_rpt_index <= sad_done ? staged_index : 8'd0;
      trk_rpt_usable <= sad_done & staged_usable;
      trk_rpt_error <= sad_done & staged_error;
      trk_rpt_late <= sad_done & staged_late;
      trk_rpt_overlength <= sad_done & staged_overlength;
      trk_rpt_sad_minus <= sad_done ? sad_minus : 24'd0;
      trk_rpt_sad_zero <= sad_done ? sad_zero : 24'd0;
      trk_rpt_sad_plus <= sad_done ? sad_plus : 24'd0;
      trk_rpt_pixels <= sad_done ? staged_pixels : 12'd0;
      trk_rpt_columns <= sad_done ? staged_columns : 12'd0;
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
  // Registers start at random values in gate simulation, so the checks wait for the
  // first reset. The flag has no load in the netlist.
  logic checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (checks_on) begin
      record_overrun: assert ((line_accept & record_valid[write_pointer]
                               & !(sad_closing & (report_pointer == write_pointer))) !== 1'b1);
      record_missing: assert ((sad_closing & !record_valid[report_pointer]) !== 1'b1);
    end
  end

endmodule
