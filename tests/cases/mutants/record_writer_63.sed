# rtl/record_writer.v
67d
68a\
            if (channel_word)\
                record_done <= last_point;
