import sys

import klayout.db as db

# the stream step stamps the time of writing into every library and cell
# record, so the file is written again with zero dates
path = sys.argv[1]
layout = db.Layout()
layout.read(path)
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(path, options)
