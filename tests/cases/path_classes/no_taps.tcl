# Tile classes without the tap units, whose paths must then stay unclassed

set path_classes {
  {ports            {.}                                  {^(bc_|lane|rst_n|scan_in)}}
  {outputs          {^(res_|scan_out)}                   {.}}
  {clock_gates      {/ENA$|/SE$}                         {.}}
  {accumulators     {u_accumulator\.}                   {.}}
  {divider          {u_divider\.}                       {.}}
}
