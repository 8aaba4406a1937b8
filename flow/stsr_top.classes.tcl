# Path classes of the top: name, end pattern, start pattern

set path_classes {
  {resets              {.}                                        {^(rst_n|rst_reg_n)$|reset_sync|tile_reset_n}}
  {port_inputs         {.}                                        {^(pw_|px_ready|reg_|scan_in)}}
  {port_outputs        {^(pw_ready|px_|reg_ack|reg_rdata|scan_out)} {.}}
  {clock_gates         {/(ENA|SE)$}                               {.}}
  {broadcast           {^tiles\[[0-9]+\]\.u_tile/}                {.}}
  {tile_results        {.}                                        {^tiles\[[0-9]+\]\.u_tile/}}
  {sram_read           {.}                                        {^u_sram_}}
  {sram_write          {^u_sram_}                                 {.}}
  {steering_squares    {^u_steering\.(scaled|squared)}           {.}}
  {steering_roots      {^u_steering\.(u_spread_root|u_mean_root|u_limit_root|eigen)} {.}}
  {steering_reciprocal {^u_steering\.u_inverse}                   {.}}
  {steering_products   {^u_steering\.}                            {.}}
  {gradient_tensor     {^u_gradient\.}                            {.}}
  {broadcaster         {^u_broadcaster\.}                         {.}}
  {merger              {^u_merger\.}                              {.}}
  {control             {.}                                        {.}}
}
