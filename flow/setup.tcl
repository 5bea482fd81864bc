set design $::env(DESIGN)
set platform $::env(PLATFORM_DIR)

# slow corner for setup, fast for hold; the macros have a typical view only
define_corners slow fast
foreach lib $::env(LIBS_SS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LIBS_FF) {
  read_liberty -corner fast $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}
