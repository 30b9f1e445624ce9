# Cells added since the grid was built join the supply nets by the grid's own rules.
global_connect
