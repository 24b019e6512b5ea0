# TIMING VIEWS
# Setup is judged at the slow corner and hold at the fast one, both loaded in one session.
define_corners {*}$corners
foreach corner $corners {
    foreach lib $libs($corner) {
        read_liberty -corner $corner $lib
    }
}
set_thread_count $thread_count
