rtl-host-link-wait.patch
tb-vector-folder.patch
bench-reset-sequences.patch
