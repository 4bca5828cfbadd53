# rtl/sync_clear.v
s/^            u_stage2 <= u_stage1;/            u_stage2 <= !u_stage1;/
