# Path classes of the tile: name, end pattern, start pattern

set path_classes {
  {ports            {.}                                  {^(bc_|lane|rst_n|scan_in)}}
  {outputs          {^(res_|scan_out)}                   {.}}
  {clock_gates      {/ENA$|/SE$}                         {.}}
  {row_terms        {^(row_|form_weight|table_weight)}  {.}}
  {tap_form         {u_tap\.form_}                       {.}}
  {tap_table        {u_tap\.table_}                      {.}}
  {tap_weight       {u_tap\.scale_}                      {.}}
  {tap_pixel        {u_tap\.(contribution|tap_weight)}   {.}}
  {adder_tree       {u_accumulator\.row_}                {.}}
  {accumulators     {u_accumulator\.(numerator|denominator)} {.}}
  {divider          {u_divider\.}                        {.}}
  {input_register   {.}                                  {.}}
}
