// =============================================================================
// dms_model_pkg.sv
// Bit-exact frame reference model of the demosaic
// =============================================================================

package dms_model_pkg;

  // ===========================================================================
  // Types
  // ===========================================================================

  typedef struct {
    int unsigned black_hg;
    int unsigned black_lg;
    int unsigned gain_ratio;
    int unsigned blend_start;
    int unsigned blend_slope;
    int unsigned sat_hg;
    int unsigned sat_lg;
    int unsigned knee;
  } settings_t;

  typedef int unsigned plane_t[];

  typedef enum int {
    WHITE = 0,
    RED   = 1,
    BLUE  = 2,
    GREEN = 3
  } color_t;

  // ===========================================================================
  // Settings from register values
  // ===========================================================================

  function automatic settings_t settings_from_registers(
    input logic [31:0] black_level,
    input logic [31:0] gain_ratio,
    input logic [31:0] noise_model,
    input logic [31:0] sat_level,
    input logic [31:0] knee
  );
    settings_t settings;
    settings.black_hg    = black_level[11:0];
    settings.black_lg    = black_level[27:16];
    settings.gain_ratio  = gain_ratio[12:0];
    settings.blend_start = noise_model[11:0];
    settings.blend_slope = noise_model[23:16];
    settings.sat_hg      = sat_level[11:0];
    settings.sat_lg      = sat_level[27:16];
    settings.knee        = knee[15:0];
    return settings;
  endfunction

  function automatic settings_t reset_settings();
    return settings_from_registers(32'h0040_0040, 32'h0000_0800, 32'h0010_0BB8,
                                   32'h0F80_0F80, 32'h0000_0F80);
  endfunction

  // ===========================================================================
  // Mosaic and edge replication
  // ===========================================================================

  function automatic color_t site_color(input int row, input int column);
    if ((row & 1) == 0)
      return ((column & 1) == 0) ? WHITE : RED;
    else
      return ((column & 1) == 0) ? BLUE : GREEN;
  endfunction

  // A position outside the frame takes the sample two positions nearer to it.
  function automatic int replicate(input int position, input int size);
    if (position < 0)
      return position + 2;
    if (position >= size)
      return position - 2;
    return position;
  endfunction

  function automatic int unsigned sample(
    const ref plane_t      plane,
    input     int          width,
    input     int          height,
    input     int          row,
    input     int          column
  );
    return plane[replicate(row, height) * width + replicate(column, width)];
  endfunction

  function automatic int unsigned absolute_difference(input int unsigned a, input int unsigned b);
    return (a > b) ? a - b : b - a;
  endfunction

  function automatic int unsigned minimum(input longint unsigned a, input longint unsigned b);
    return 32'((a < b) ? a : b);
  endfunction

  // ===========================================================================
  // Black level
  // ===========================================================================

  function automatic plane_t subtract_black(const ref plane_t codes, input int unsigned black);
    plane_t levels = new[codes.size()];
    foreach (codes[i])
      levels[i] = (codes[i] > black) ? codes[i] - black : 0;
    return levels;
  endfunction

  // ===========================================================================
  // Gain merge
  // ===========================================================================

  function automatic int unsigned merge_site(
    input     settings_t   settings,
    const ref plane_t      hg,
    const ref plane_t      lg,
    input     int          width,
    input     int          height,
    input     int          row,
    input     int          column
  );
    int unsigned center_hg;
    int unsigned center_lg;
    int unsigned lg_scaled;
    int unsigned level;
    int unsigned excess;
    int unsigned t;
    int unsigned w;
    int unsigned blend;
    bit          saturated;

    center_hg = hg[row * width + column];
    center_lg = lg[row * width + column];
    lg_scaled = minimum((longint'(center_lg) * settings.gain_ratio + 128) >> 8, 65535);

    level = 0;
    for (int dy = -1; dy <= 1; dy++)
      for (int dx = -1; dx <= 1; dx++)
        if (sample(hg, width, height, row + dy, column + dx) > level)
          level = sample(hg, width, height, row + dy, column + dx);

    excess = (level > settings.blend_start) ? level - settings.blend_start : 0;
    t      = minimum((longint'(excess) * settings.blend_slope) >> 4, 256);
    w      = 256 - t;
    blend  = minimum((longint'(w) * center_hg + longint'(t) * lg_scaled + 128) >> 8, 65535);

    saturated = (center_hg >= settings.sat_hg) || (center_lg >= settings.sat_lg);
    if (saturated)
      return (lg_scaled > settings.knee) ? lg_scaled : settings.knee;
    if (settings.knee == 0)
      return 0;
    return minimum(blend, settings.knee - 1);
  endfunction

  function automatic plane_t merge_frame(
    input     settings_t   settings,
    const ref plane_t      hg,
    const ref plane_t      lg,
    input     int          width,
    input     int          height
  );
    plane_t merged = new[width * height];
    for (int row = 0; row < height; row++)
      for (int column = 0; column < width; column++)
        merged[row * width + column] = merge_site(settings, hg, lg, width, height, row, column);
    return merged;
  endfunction

  // ===========================================================================
  // White reconstruction
  // ===========================================================================

  // Direction vectors and their normals, in test order
  localparam int VECTOR_ROW[8]    = '{0, 1, 1,  1, 1, 2,  2,  1};
  localparam int VECTOR_COLUMN[8] = '{1, 0, 1, -1, 2, 1, -1, -2};
  localparam int NORMAL_ROW[8]    = '{1, 0, 1,  1, 1, 0,  0,  1};
  localparam int NORMAL_COLUMN[8] = '{0, 1, -1, 1, 0, 1,  1,  0};

  localparam int H  = 0;
  localparam int V  = 1;
  localparam int D  = 2;
  localparam int A  = 3;
  localparam int H2 = 4;
  localparam int V2 = 5;
  localparam int A2 = 6;
  localparam int D2 = 7;

  function automatic int unsigned gradient(
    const ref plane_t      merged,
    input     int          width,
    input     int          height,
    input     int          row,
    input     int          column,
    input     int          direction
  );
    int vy = VECTOR_ROW[direction];
    int vx = VECTOR_COLUMN[direction];
    int ny = NORMAL_ROW[direction];
    int nx = NORMAL_COLUMN[direction];
    int unsigned sum;

    sum = absolute_difference(sample(merged, width, height, row - vy, column - vx),
                              sample(merged, width, height, row + vy, column + vx));
    sum += absolute_difference(sample(merged, width, height, row + ny - vy, column + nx - vx),
                               sample(merged, width, height, row + ny + vy, column + nx + vx));
    sum += absolute_difference(sample(merged, width, height, row - ny - vy, column - nx - vx),
                               sample(merged, width, height, row - ny + vy, column - nx + vx));
    return sum;
  endfunction

  function automatic int unsigned pair(
    const ref plane_t      merged,
    input     int          width,
    input     int          height,
    input     int          row,
    input     int          column,
    input     int          ay,
    input     int          ax,
    input     int          by,
    input     int          bx
  );
    return (sample(merged, width, height, row + ay, column + ax)
          + sample(merged, width, height, row + by, column + bx) + 1) >> 1;
  endfunction

  function automatic int unsigned quad(
    const ref plane_t      merged,
    input     int          width,
    input     int          height,
    input     int          row,
    input     int          column,
    input     int          ay,
    input     int          ax,
    input     int          by,
    input     int          bx
  );
    // Corners (ay, ax), (by, bx), (ay, -ax), (by, -bx) in the order of the estimate table
    return (sample(merged, width, height, row + ay, column + ax)
          + sample(merged, width, height, row + by, column + bx)
          + sample(merged, width, height, row + ay, column - ax)
          + sample(merged, width, height, row + by, column - bx) + 2) >> 2;
  endfunction

  function automatic int unsigned white_site(
    const ref plane_t      merged,
    input     int          width,
    input     int          height,
    input     int          row,
    input     int          column,
    input     int          directions
  );
    color_t      color;
    int          chosen;
    int unsigned least;
    int unsigned candidate;

    color = site_color(row, column);
    if (color == WHITE)
      return merged[row * width + column];

    chosen = 0;
    least  = gradient(merged, width, height, row, column, 0);
    for (int direction = 1; direction < directions; direction++) begin
      candidate = gradient(merged, width, height, row, column, direction);
      if (candidate < least) begin
        least  = candidate;
        chosen = direction;
      end
    end

    case (color)
      RED:
        case (chosen)
          H, H2, D2: return pair(merged, width, height, row, column,  0, -1,  0,  1);
          D, V2:     return pair(merged, width, height, row, column, -2, -1,  2,  1);
          A, A2:     return pair(merged, width, height, row, column, -2,  1,  2, -1);
          default:   return quad(merged, width, height, row, column, -2, -1,  2,  1);
        endcase
      BLUE:
        case (chosen)
          V, V2, A2: return pair(merged, width, height, row, column, -1,  0,  1,  0);
          D, H2:     return pair(merged, width, height, row, column, -1, -2,  1,  2);
          A, D2:     return pair(merged, width, height, row, column, -1,  2,  1, -2);
          default:   return quad(merged, width, height, row, column, -1, -2,  1,  2);
        endcase
      default:
        case (chosen)
          D, H2, V2: return pair(merged, width, height, row, column, -1, -1,  1,  1);
          A, A2, D2: return pair(merged, width, height, row, column, -1,  1,  1, -1);
          default:   return quad(merged, width, height, row, column, -1, -1,  1,  1);
        endcase
    endcase
  endfunction

  function automatic plane_t white_frame(
    const ref plane_t      merged,
    input     int          width,
    input     int          height,
    input     int          directions
  );
    plane_t white = new[width * height];
    for (int row = 0; row < height; row++)
      for (int column = 0; column < width; column++)
        white[row * width + column] = white_site(merged, width, height, row, column, directions);
    return white;
  endfunction

  // ===========================================================================
  // Color reconstruction
  // ===========================================================================

  function automatic int unsigned color_site(
    input     settings_t   settings,
    const ref plane_t      merged,
    const ref plane_t      white,
    input     int          width,
    input     int          height,
    input     int          row,
    input     int          column,
    input     color_t      color
  );
    longint unsigned color_sum;
    longint unsigned white_sum;
    int unsigned     count;
    int unsigned     ratio;
    bit              saturated;

    if (site_color(row, column) == color)
      return merged[row * width + column];

    color_sum = 0;
    white_sum = 0;
    count     = 0;
    saturated = 0;
    for (int dy = -1; dy <= 1; dy++)
      for (int dx = -1; dx <= 1; dx++) begin
        if (sample(merged, width, height, row + dy, column + dx) >= settings.knee)
          saturated = 1;
        if (site_color(row + dy, column + dx) == color) begin
          color_sum += sample(merged, width, height, row + dy, column + dx);
          white_sum += sample(white, width, height, row + dy, column + dx);
          count++;
        end
      end

    if (saturated)
      return (count == 2) ? 32'((color_sum + 1) >> 1) : 32'((color_sum + 2) >> 2);

    if (color_sum >= 2 * white_sum)
      ratio = 4095;
    else
      ratio = 32'((color_sum * 2048) / white_sum);
    return minimum((longint'(white[row * width + column]) * ratio + 1024) >> 11, 65535);
  endfunction

  // ===========================================================================
  // Whole frame
  // ===========================================================================

  // Output planes hold 16-bit R, G and B of each pixel, row by row
  function automatic void demosaic_frame(
    input     settings_t   settings,
    const ref plane_t      high_gain,
    const ref plane_t      low_gain,
    input     int          width,
    input     int          height,
    input     int          directions,
    output    plane_t      red,
    output    plane_t      green,
    output    plane_t      blue
  );
    plane_t hg;
    plane_t lg;
    plane_t merged;
    plane_t white;

    hg     = subtract_black(high_gain, settings.black_hg);
    lg     = subtract_black(low_gain, settings.black_lg);
    merged = merge_frame(settings, hg, lg, width, height);
    white  = white_frame(merged, width, height, directions);

    red   = new[width * height];
    green = new[width * height];
    blue  = new[width * height];
    for (int row = 0; row < height; row++)
      for (int column = 0; column < width; column++) begin
        red[row * width + column]   = color_site(settings, merged, white, width, height, row, column, RED);
        green[row * width + column] = color_site(settings, merged, white, width, height, row, column, GREEN);
        blue[row * width + column]  = color_site(settings, merged, white, width, height, row, column, BLUE);
      end
  endfunction

endpackage
