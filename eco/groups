# New registers, the start registers whose chain places they follow, and
# the start registers whose clock leaves they may join
\u_input_left.g_config.pending_disp*  \u_input_left.g_config.pending_conf*  u_input_left.*
\u_input_left.disp_min*               \u_input_left.conf_min*               u_input_left.*
\u_staging_left.disp_min*             \u_staging_left.conf_min*             u_staging_left.*
\u_dispatch.row_disp_min*             \u_dispatch.row_conf*                 u_dispatch.*
\u_output.row_disps*                  \u_output.row_frames*                 u_output.*
\u_output.disp_min*                   \u_output.row_frames*                 u_output.*
