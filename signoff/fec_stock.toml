# Stock stitching adds nothing that sign-off must be told of
