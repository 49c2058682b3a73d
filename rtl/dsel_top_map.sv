// Region map memory with its SECDED code, row prefetch and host accesses.
module dsel_top_map (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  // prefetch
  input  logic        fetch_start,
  input  logic [6:0]  fetch_row,
  output logic        fill_valid,
  output logic        fill_row0,           // row-0 buffer, else next-row buffer
  output logic [3:0]  fill_entry,
  output logic [31:0] fill_data,
  output logic        row0_ready,
  // host access
  input  logic        host_request,
  input  logic        host_write,
  input  logic [10:0] host_entry,
  input  logic [31:0] host_data,
  output logic        host_done,
  output logic [31:0] host_read_data,
  // error injection and flags
  input  logic [5:0]  inject_first,
  input  logic        inject_first_enable,
  input  logic [5:0]  inject_second,
  input  logic        inject_second_enable,
  output logic        inject_clear,
  output logic        ecc_corrected,
  output logic        ecc_uncorrectable
);

  // PREFETCH JOBS
  logic       next_pending;
  logic [6:0] next_row;
  logic [3:0] next_count;
  logic       row0_pending;
  logic [3:0] row0_count;
  logic       host_issued;

  // ISSUE
  logic        issue_next;
  logic        issue_row0;
  logic        issue_host;
  logic        row0_rewrite;
  logic [6:0]  write_check;
  logic [38:0] inject_mask;

  // MEMORY PORT
  logic        ram_enable;
  logic        ram_write;
  logic [10:0] ram_address;
  logic [38:0] ram_write_data;
  logic [38:0] ram_read_data;

  // READ PIPELINE
  logic        issue_read;
  logic        issue_row0_last;
  logic        read_issued;
  logic        read_row0_issued;
  logic        read_host_issued;
  logic        read_last_issued;
  logic [3:0]  read_entry_issued;
  logic        write_host_issued;
  logic        read_macro;
  logic        read_row0_macro;
  logic        read_host_macro;
  logic        read_last_macro;
  logic [3:0]  read_entry_macro;
  logic        read_stored;
  logic        read_row0_stored;
  logic        read_host_stored;
  logic        read_last_stored;
  logic [3:0]  read_entry_stored;
  logic [38:0] stored_word;
  logic        stored_clk;
  logic [6:0]  stored_syndrome;
  logic        read_checked;
  logic        read_row0_checked;
  logic        read_host_checked;
  logic        read_last_checked;
  logic [3:0]  read_entry_checked;
  logic [6:0]  checked_syndrome;
  logic [31:0] checked_data;
  logic        checked_clk;
  logic [31:0] decoded_data;
  logic        decoded_corrected;
  logic        decoded_uncorrectable;
  logic        result_valid;
  logic        result_row0;
  logic        result_host;
  logic        result_last;
  logic [31:0] result_data;
  logic        result_uncorrectable;
  logic        result_clk;

  // ARBITRATION
  assign issue_next = next_pending;
  assign issue_row0 = row0_pending & ~next_pending;
  assign issue_host = host_request & ~host_issued & ~next_pending & ~row0_pending;
  assign issue_read = issue_next | issue_row0 | (issue_host & ~host_write);
  assign issue_row0_last = issue_row0 & (row0_count == 4'd15);
  assign row0_rewrite = issue_host & host_write & (host_entry[10:4] == '0);
  assign inject_clear = issue_host & host_write;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_pending <= 1'b0;
      next_row <= '0;
      next_count <= '0;
    end else if (fetch_start) begin
      next_pending <= 1'b1;
      next_row <= fetch_row;
      next_count <= '0;
    end else if (issue_next) begin
      next_count <= next_count + 4'd1;
      if (next_count == 4'd15) begin
        next_pending <= 1'b0;
      end
    end
  end

  // A write to tile row 0 restarts the row-0 fill behind it, so the buffer
  // never keeps an entry read before the write.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row0_pending <= 1'b1;
      row0_count <= '0;
    end else if (row0_rewrite) begin
      row0_pending <= 1'b1;
      row0_count <= '0;
    end else if (issue_row0) begin
      row0_count <= row0_count + 4'd1;
      if (row0_count == 4'd15) begin
        row0_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      host_issued <= 1'b0;
    end else if (!host_request) begin
      host_issued <= 1'b0;
    end else if (issue_host) begin
      host_issued <= 1'b1;
    end
  end

  // WRITE DATA
  dsel_top_secded u_secded (
    .encode_data          (host_data),
    .encode_check         (write_check),
    .syndrome_word        (stored_word),
    .syndrome             (stored_syndrome),
    .correct_syndrome     (checked_syndrome),
    .correct_data         (checked_data),
    .decode_data          (decoded_data),
    .decode_corrected     (decoded_corrected),
    .decode_uncorrectable (decoded_uncorrectable)
  );

  // Two flips of one bit cancel.
  always_comb begin
    for (int bit_index = 0; bit_index < 39; bit_index++) begin
      inject_mask[bit_index] = (inject_first_enable & (inject_first == 6'(bit_index)))
                             ^ (inject_second_enable & (inject_second == 6'(bit_index)));
    end
  end

  // MEMORY
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end else begin
      ram_enable <= issue_next | issue_row0 | issue_host;
      ram_write <= issue_host & host_write;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_next) begin
      ram_address <= {next_row, next_count};
    end else if (issue_row0) begin
      ram_address <= {7'd0, row0_count};
    end else begin
      ram_address <= host_entry;
    end
    ram_write_data <= {write_check, host_data} ^ inject_mask;
  end

  dsel_ram_2048x39 u_ram (
    .clk          (clk),
    .enable       (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (ram_write_data),
    .read_data    (ram_read_data)
  );

  // READ TAGS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_issued <= 1'b0;
      write_host_issued <= 1'b0;
      read_macro <= 1'b0;
      read_stored <= 1'b0;
      read_checked <= 1'b0;
    end else begin
      read_issued <= issue_read;
      write_host_issued <= issue_host & host_write;
      read_macro <= read_issued;
      read_stored <= read_macro;
      read_checked <= read_stored;
    end
  end

  always_ff @(posedge clk) begin
    read_row0_issued <= issue_row0;
    read_host_issued <= issue_host;
    read_last_issued <= issue_row0_last;
    read_entry_issued <= issue_next ? next_count : row0_count;
    read_row0_macro <= read_row0_issued;
    read_host_macro <= read_host_issued;
    read_last_macro <= read_last_issued;
    read_entry_macro <= read_entry_issued;
    read_row0_stored <= read_row0_macro;
    read_host_stored <= read_host_macro;
    read_last_stored <= read_last_macro;
    read_entry_stored <= read_entry_macro;
    read_row0_checked <= read_row0_stored;
    read_host_checked <= read_host_stored;
    read_last_checked <= read_last_stored;
    read_entry_checked <= read_entry_stored;
  end

  // READ DATA REGISTER
  dsel_clock_gate u_stored_gate (
    .clk         (clk),
    .enable      (read_macro),
    .test_enable (scan_en),
    .gated_clk   (stored_clk)
  );

  always_ff @(posedge stored_clk) begin
    stored_word <= ram_read_data;
  end

  // SYNDROME REGISTER
  // The syndrome and the correction each take a cycle: in one, they missed the
  // clock at the slow corner by 48 ps behind the gated read-data register.
  dsel_clock_gate u_checked_gate (
    .clk         (clk),
    .enable      (read_stored),
    .test_enable (scan_en),
    .gated_clk   (checked_clk)
  );

  always_ff @(posedge checked_clk) begin
    checked_syndrome <= stored_syndrome;
    checked_data <= stored_word[31:0];
  end

  // DECODED RESULT
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
      ecc_corrected <= 1'b0;
      ecc_uncorrectable <= 1'b0;
    end else begin
      result_valid <= read_checked;
      ecc_corrected <= read_checked & decoded_corrected;
      ecc_uncorrectable <= read_checked & decoded_uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    result_row0 <= read_row0_checked;
    result_host <= read_host_checked;
    result_last <= read_last_checked;
    fill_entry <= read_entry_checked;
  end

  dsel_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (read_checked),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data <= decoded_data;
    result_uncorrectable <= decoded_uncorrectable;
  end

  // OUTPUTS
  // An uncorrectable entry reaches the row buffers as region 0 for its eight
  // tiles, while the host reads the data bits as stored.
  assign fill_valid = result_valid & ~result_host;
  assign fill_row0 = result_row0;
  assign fill_data = result_uncorrectable ? '0 : result_data;
  assign host_done = write_host_issued | (result_valid & result_host);
  assign host_read_data = result_data;

  // ROW-0 READY
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row0_ready <= 1'b0;
    end else if (row0_rewrite) begin
      row0_ready <= 1'b0;
    end else if (result_valid & result_row0 & result_last & ~row0_pending) begin
      row0_ready <= 1'b1;
    end
  end

endmodule
