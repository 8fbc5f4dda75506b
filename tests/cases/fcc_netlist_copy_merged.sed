# The tile controller's copy of tile_lost for fill_tile_lost renamed away, as if synthesis had merged it into the original
s/\\tile_lost_fill\$/\\tile_lost_spare$/
