# Slow-corner Liberty of the kit and the level's macros
set_thread_count $::env(THREADS)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
