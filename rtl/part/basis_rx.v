module basis_rx (
  input          clk,
  input          rst_n,
  input          bas_valid,
  input          bas_hdr,
  input          bas_last,
  input  [63:0]  bas_data,
  input          free,
  output         head,
  output [1:0]   header_seen,
  output [1:0]   trailer_seen,
  output [31:0]  capture_index,
  output         head_restart,
  output         head_skip,
  output [3:0]   head_shift,
  output [3:0]   head_leak,
  output [15:0]  head_pmax,
  output [15:0]  head_p0,
  output [511:0] head_terms
);

  reg         port_valid;
  reg         port_hdr;
  reg         port_last;
  reg  [63:0] port_data;
  reg         write_ptr;
  reg         read_ptr;
  reg         receiving;
  reg         target;
  reg  [3:0]  beat_count;
  reg  [1:0]  hdr_flag;
  reg  [1:0]  trl_flag;
  wire        take_header;
  wire        take_term;
  wire        take_trailer;
  wire [1:0]  release_buffer;
  wire [1:0]  buffer_restart;
  wire [1:0]  buffer_skip;
  wire [7:0]  buffer_shift;
  wire [7:0]  buffer_leak;
  wire [31:0] buffer_pmax;
  wire [31:0] buffer_p0;
  wire [1023:0] buffer_terms;

  // port registers
  always @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= bas_valid;
    end
  end

  always @(posedge clk) begin
    port_hdr  <= bas_hdr;
    port_last <= bas_last;
    port_data <= bas_data;
  end

  // a header takes the next buffer in turn; one that finds it busy is dropped with its round
  assign take_header    = port_valid && port_hdr && !hdr_flag[write_ptr];
  assign take_term      = port_valid && !port_hdr && !port_last && receiving && !beat_count[3];
  assign take_trailer   = port_valid && port_last && receiving;
  assign release_buffer = {free && read_ptr, free && !read_ptr};

  always @(posedge clk) begin
    if (!rst_n) begin
      write_ptr  <= 1'b0;
      read_ptr   <= 1'b0;
      receiving  <= 1'b0;
      target     <= 1'b0;
      beat_count <= 4'd0;
      hdr_flag   <= 2'b00;
      trl_flag   <= 2'b00;
    end else begin
      if (port_valid && port_hdr) begin
        receiving <= take_header;
        if (take_header) begin
          target     <= write_ptr;
          write_ptr  <= !write_ptr;
          beat_count <= 4'd0;
        end
      end else if (take_term) begin
        beat_count <= beat_count + 4'd1;
      end else if (take_trailer) begin
        receiving <= 1'b0;
      end
      if (free) begin
        read_ptr <= !read_ptr;
      end
      hdr_flag <= (hdr_flag & ~release_buffer) | ({take_header && write_ptr, take_header && !write_ptr});
      trl_flag <= (trl_flag & ~release_buffer) | ({take_trailer && target, take_trailer && !target});
    end
  end

  // buffers
  genvar b;
  generate
    for (b = 0; b < 2; b = b + 1) begin : gen_buffer
      reg [15:0]  index;
      reg [3:0]   shift;
      reg         restart;
      reg [3:0]   leak;
      reg [15:0]  pmax;
      reg [15:0]  p0;
      reg         skip;
      reg [511:0] terms;
      integer     slot;

      always @(posedge clk) begin
        if (take_header && write_ptr == b) begin
          index   <= port_data[15:0];
          shift   <= port_data[19:16];
          restart <= port_data[20];
          leak    <= port_data[25:22];
          pmax    <= port_data[47:32];
          p0      <= port_data[63:48];
        end
        for (slot = 0; slot < 8; slot = slot + 1) begin
          if (take_term && target == b && beat_count[2:0] == slot[2:0]) begin
            terms[64*slot +: 64] <= port_data;
          end
        end
        if (take_trailer && target == b) begin
          skip <= port_data[0];
        end
      end

      assign capture_index[16*b +: 16] = index;
      assign buffer_restart[b]         = restart;
      assign buffer_skip[b]            = skip;
      assign buffer_shift[4*b +: 4]    = shift;
      assign buffer_leak[4*b +: 4]     = leak;
      assign buffer_pmax[16*b +: 16]   = pmax;
      assign buffer_p0[16*b +: 16]     = p0;
      assign buffer_terms[512*b +: 512] = terms;
    end
  endgenerate

  assign head          = read_ptr;
  assign header_seen   = hdr_flag;
  assign trailer_seen  = trl_flag;
  assign head_restart  = buffer_restart[read_ptr];
  assign head_skip     = buffer_skip[read_ptr];
  assign head_shift    = buffer_shift[4*read_ptr +: 4];
  assign head_leak     = buffer_leak[4*read_ptr +: 4];
  assign head_pmax     = buffer_pmax[16*read_ptr +: 16];
  assign head_p0       = buffer_p0[16*read_ptr +: 16];
  assign head_terms    = buffer_terms[512*read_ptr +: 512];

endmodule
