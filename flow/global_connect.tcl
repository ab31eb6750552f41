# Cells that the resizer added join the supply nets by the grid's rules.
global_connect
