# cells that placement and repair add reach the supplies by the grid's global connections
global_connect
