// Shared sizes and stage lags
package puw_pkg;

  localparam int WIDTH = 320;
  localparam int HEIGHT = 240;
  localparam int FRAME_PIXELS = WIDTH * HEIGHT;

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
  localparam int LAG_F1 = WIDTH;
  localparam int LAG_MATCH = 5 * WIDTH;

  function automatic int lag_warp(input int search_x);
    return 5 * WIDTH + warp_lag(search_x) - 1;
  endfunction

  function automatic int lag_candidates(input int search_x);
    return 5 * WIDTH + warp_lag(search_x) + retry_slots(search_x) + UNWRAP_SLOTS + 1;
  endfunction

  function automatic int lag_vote(input int search_x);
    return lag_candidates(search_x) + WIDTH + 1;
  endfunction

  // Last slot of a frame: its last depth word enters the output buffer
  function automatic int frame_end(input int search_x);
    return lag_vote(search_x) + FRAME_PIXELS - 1 + VOTE_SLOTS;
  endfunction

endpackage
