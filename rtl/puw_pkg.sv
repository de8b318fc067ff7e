// Shared sizes and stage lags
package puw_pkg;

  // Pipeline depths in slots
  localparam int TREE_SLOTS = 4;
  localparam int UNWRAP_SLOTS = 4;
  localparam int VOTE_SLOTS = 3;

  // Search geometry
  function automatic int lanes(input int search_x);
    return 5 * (2 * search_x + 1);
  endfunction

  // Retry read follows the first try by more than 2R slots, so the two port-B words of a slot differ
  function automatic int retry_slots(input int search_x);
    return 2 * search_x + 1;
  endfunction

  // Warp lag behind row r+5: last lane, tree and the vector look-up
  function automatic int warp_lag(input int search_x);
    return search_x + 11 + TREE_SLOTS;
  endfunction

  // Stage lags (first slot of pixel (0,0), counted from the frame's first slot)
  function automatic int lag_f1(input int width);
    return width;
  endfunction

  function automatic int lag_match(input int width);
    return 5 * width;
  endfunction

  function automatic int lag_warp(input int search_x, input int width);
    return 5 * width + warp_lag(search_x) - 1;
  endfunction

  function automatic int lag_candidates(input int search_x, input int width);
    return 5 * width + warp_lag(search_x) + retry_slots(search_x) + UNWRAP_SLOTS + 1;
  endfunction

  function automatic int lag_vote(input int search_x, input int width);
    return lag_candidates(search_x, width) + width + 1;
  endfunction

  // Last slot of a frame: its last depth word enters the output buffer
  function automatic int frame_end(input int search_x, input int width, input int height);
    return lag_vote(search_x, width) + width * height - 1 + VOTE_SLOTS;
  endfunction

  // Register widths
  function automatic int position_bits(input int search_x, input int width, input int height);
    return $clog2(frame_end(search_x, width, height) + 1);
  endfunction

  // Rows and columns of a pixel share one width, that of the larger count
  function automatic int pixel_bits(input int width, input int height);
    return $clog2((width > height) ? width : height);
  endfunction

  // Every macro has the depth of the largest store, a row and half a row of words
  function automatic int macro_words(input int width);
    return 1 << $clog2(width + width / 2);
  endfunction

endpackage
