# ============================================================================
# mirror.tcl  Cell mirroring in a session of its own
# ============================================================================

# The mirroring pass visits nets in the order of their addresses in memory.
# After the multi-threaded steps of the tree stage that order, and with it a
# few flips, changed from build to build. Run on the saved database in a
# fresh session, where the layout of memory follows the database alone.
read_db $::env(MIRROR_IN)
optimize_mirroring
write_db $::env(MIRROR_OUT)
