# ==========================================================================
# rect_fifo_mirrored.sed: FIFO memory 0 mirrored, its pins east
# ==========================================================================

/^ *- u_stream_fifo\.g_memory\\\[0\\\]\.u_memory\.u_macro fakeregfile_64x64 + FIXED ( [0-9]* [0-9]* ) N ;$/s/ N ;$/ FN ;/
