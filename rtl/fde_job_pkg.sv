// Job descriptor types

package fde_job_pkg;

  typedef enum logic [2:0] {
    JOB_IDLE        = 3'd0,
    JOB_ANTENNA     = 3'd1,
    JOB_CORRECTED   = 3'd2,
    JOB_FIRST_PASS  = 3'd3,
    JOB_SECOND_PASS = 3'd4,
    JOB_CHANNEL     = 3'd5
  } job_kind_t;

  typedef struct packed {
    job_kind_t  kind;
    logic [2:0] user;
    logic       antenna;
    logic       chip_half;
    logic       spectrum_half;
    logic [2:0] tap_slot;
    logic [2:0] weight_slot;
    logic       prev_ok;
  } job_t;

endpackage
